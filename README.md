# Trenton-VLC

Trenton-VLC is a density-time vector lane cluster in ASAP7 for a 900 MHz core
clock. A cluster is a top level that queues decoded vector operations, holds
eight 128-bit mask registers, a load reorder buffer and a store queue, and
four copies of one hardened lane. Each lane holds 32 vector registers of 32
FP32 or INT32 elements in four register-file macros and packs the active
elements of each group into two issue slots, so an operation takes time in
proportion to its active elements. The block repeats 128 times on the chip.

![Placed cluster](runs/cluster_place.png)

The placed cluster (392.58 x 196.29 um): the control strip along the north
edge, the load buffer and store queue macros hanging from it at the west, and
the four lanes (83.16 x 162 um each, [picture](runs/lane_place.png)) in one
row below.

**Status: not signed off.** The base revision is synthesized at full size and
placed at both levels. Clock tree, routing, GDS and a whole `signoff` run are
still to come, so no check beyond those below has been made.

## Targets

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Dense workload | at least 7.6 elements a cycle | 8.0 | bench `workload` | 5436997 |
| Sparse workload | at least 3.8 groups a cycle | 4.0 | bench `workload` | 5436997 |
| Chained sparse rate | 3.2 groups a cycle, as specified | 3.2 | bench `chain` | 5436997 |
| Bench against the model | every run passes | 12 of 12 | `signoff` bench, both levels | ecc348d |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29/30, 20/20; lane 29/30, 16/20 | `signoff` mutants | ecc348d |
| Line and branch coverage | 90% (from RTL freeze) | passed | `signoff` coverage, cluster | b7114d6 |
| Lane setup at SS after placement | WNS at least -0.056 ns | +0.062 ns | `lane-place` | 4afd55c |
| Cluster setup at SS after placement | WNS at least -0.056 ns | +0.092 ns (lane by its placed view: estimate) | `cluster-place` | 7bdd19d |
| Lane utilization, plan's metric | 44% | 38.8% placed, before the tree and routing | `lane-check` | 4afd55c |
| SLVT share | at most 35% of cells | 28.4% (lane, placed) | `vt_mix` | 4afd55c |
| Lane size | about 26,000 cells | 33,145 at `SLOTS` = 2 | `lane-synth` | 681c900 |
| Top size | about 12,000 cells | 28,842 | `cluster-synth` | 681c900 |
| Static IR drop | 0.75% lane, 2.25% cluster | not run | | |
| Routing, DRC, LVS, hold at FF | clean | not run | | |

The sizing choice and the counts for one, two and three slots are in
[runs/sizing.rst](runs/sizing.rst). Open items stand in `signoff/pending`.

## Open items and known weaknesses

- The lane is 27% and the top more than twice over their planned cell counts,
  and the locked planned sizes are twice the requirements' figures
  (`signoff/pending`, [runs/sizing.rst](runs/sizing.rst)).
- Five mutants survive the bench with no port-visible test found so far; each
  is listed with its reason in `signoff/pending`.
- Clock trees, routing, hold after the tree, IR drop, DRC, LVS and a whole
  `signoff` run are not done. The cluster's timing rests on the lane's view
  from its placed database and is an estimate.
- The senders of the lane's store bus and of the shared load bus act on the
  receiver's registered ready in the same cycle, an exception to the rule that
  every lane pin is registered on both sides (see the interface's lane
  partition section). Its timing is covered by the placed runs only.
- Independent sparse operations that all use one mask register ran at about 13
  cycles each in a probe, against 10 with four registers in turn. No test
  holds this rate.
- With random initial state, two RTL assertions (store queue and lane mask
  buffer) fire in the first clock edge, before the reset has reached them.
  Runs from a reset start are unaffected.
- The scanner's duplicated select registers are merged by synthesis, so the
  fanout is left to the resizer's buffering.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` package and wrappers, `lane/`, `top/`, `macros/` behavioural models of the register files |
| `tb/` | the self-checking cluster testbench |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `signoff/`, `designs/` | sign-off configuration of both levels |
| `doc/` | specification, interface, design review, model checks |
| `runs/` | run records and pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` with
the lock, design, bench and mutant checks at both levels, the lane through
global placement with its constraint, macro, supply and floorplan checks, and
`signoff run --early` at both levels, and the four-state reset simulation
of the cluster RTL in Icarus (`make reset-x`), which must also fail on an RTL
copy that loses a reset. A clean run took 28 minutes on this machine with
other jobs running (commit a75f3bc).

Other targets: `make lint`, `make lane-place`, `make cluster-place`,
`make lane-check`, `make model` (Murphi, outside CI), `make model-unit`.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog, and `rumur` (Debian
package) for `make model`. Build outputs go to `build/`, which may be a link
to a cache folder.
