# Trenton-VLC

Trenton-VLC is a density-time vector lane cluster in ASAP7 for a 900 MHz core
clock. A cluster is a top level that queues decoded vector operations, holds
eight 128-bit mask registers, a load reorder buffer and a store queue, and
four copies of one hardened lane. Each lane holds 32 vector registers of 32
FP32 or INT32 elements in four register-file macros and packs the active
elements of each group into two issue slots, so an operation takes time in
proportion to its active elements. The block repeats 128 times on the chip.

![Routed cluster](runs/cluster_final.png)

The routed cluster (392.58 x 196.29 um): the control strip along the north
edge, the load buffer and store queue macros hanging from it at the west, and
the four lanes (83.16 x 162 um each, [routed lane](runs/lane_final.png)) in one
row below.

**Status: not signed off.** RTL is frozen at commit 6788ada. The lane is
routed to GDS and has had a whole `signoff` run, which passed every check but
static IR drop, which stands in `signoff/pending`. The cluster is routed to
GDS on the routed lane's views with no router violation, its scan chains shift
and its flat timing after global route passes in `func`; after routing it
misses setup by 32 ps on the east lane's store bus, and its whole `signoff` run
is the open part of the first full pass.

## Targets

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Dense workload | at least 7.6 elements a cycle | 8.0 | bench `workload` | 6788ada |
| Sparse workload | at least 3.8 groups a cycle | 4.0 | bench `workload` | 6788ada |
| Chained sparse rate | 3.2 groups a cycle, as specified | 3.2 | bench `chain` | 6788ada |
| Bench against the model | every run passes | 12 of 12, RTL and lane netlist | `signoff` bench, gatesim (lane) | 2b9ec8d |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29/30, 20/20; lane 29/30, 16/20 | `signoff` mutants (CI) | 2b9ec8d |
| Line and branch coverage | 90% | lane 100% lines, 99.6% branches; cluster 99.3%, 99.1% | `signoff` coverage (CI) | 2b9ec8d |
| Lane setup, SS, routed | no negative slack | +11.3 ps | `signoff` lane, [lane-final-2](runs/lane-final-2.rst) | 9610cc5 |
| Lane hold, FF, routed | no negative slack | +1.5 ps | `signoff` lane | 9610cc5 |
| Lane clock | skew within 55 ps, slew at most 60 ps | 25.6 ps skew, 19.1 ps slew, 206 ps latency | `signoff` lane | 9610cc5 |
| Lane utilization, plan's metric | 44% | 41.0% routed (sign-off's metric 46.1%) | `utilization.tcl` | 9610cc5 |
| SLVT share | at most 35% of cells | 26.7% (lane, routed) | `vt_mix.tcl` | 9610cc5 |
| Lane DRC, LVS, equivalence | clean | clean (LVS traces metal to pins; the kit has no deck) | `signoff` lane | 9610cc5 |
| Lane static IR drop | 0.75% | 0.99% VDD, 1.04% VSS: **missed** | `signoff` lane ir | 9610cc5 |
| Cluster setup, SS, placed | no negative slack | +73.3 ps (ideal clocks); +3.7 ps after global route (flow's estimate) | [cluster-grt-1](runs/cluster-grt-1.rst) | 2b9ec8d |
| Cluster global route (R4) | no overflow in the north strip | 0 on every layer; the strip's centre at 80 to 100% of capacity ([map](runs/cluster_congestion.png)) | [cluster-grt-1](runs/cluster-grt-1.rst) | 2b9ec8d |
| Flat timing across the hierarchy | no negative slack | cluster after global route with the routed lanes: func passes at SS and FF; shift at FF misses hold by 1.0 ps (`st_ready` to a register file); lane and top registers' mean arrivals 8.5 ps apart at SS | `make flat-timing` inputs as in [cluster-grt-1](runs/cluster-grt-1.rst) | 2b9ec8d |
| Cluster detailed route | no router violation | 0, and a GDS with the lanes' layout | [cluster-grt-1](runs/cluster-grt-1.rst) | 2b9ec8d |
| Cluster setup, SS, routed | no negative slack | -32.3 ps, 134 endpoints, east lane's store bus to the store queue (flow's report, lanes by their views): **missed** | `report_paths.tcl` | 2b9ec8d |
| Flat timing, routed cluster | no negative slack | setup -14.3 ps (store bus, 70 endpoints); hold -7.8 ps at FF on input ports, against a mean that in OpenSTA alone takes in the lanes' registers: **missed** | `flat_timing.sh`, [cluster-grt-1](runs/cluster-grt-1.rst) | 2b9ec8d |
| Cluster sign-off, IR at the bumps | clean | not run | | |
| Scan shift | every chain shifts | lane (routed): 4 chains pass; cluster after its tree with the routed lanes: 20 chains, 22,214 flops, pass | `make scan-lane`, `make scan-cluster` | 2b9ec8d |
| Four-state reset | no unknown control output | pass | `make reset-x` (CI) | 2b9ec8d |
| Lane size | about 26,000 cells | 33,141 at `SLOTS` = 2 | `signoff` size | 6788ada |
| Top size | about 12,000 cells | 28,842 | `cluster-synth` | 681c900 |

The sizing choice and the counts for one, two and three slots are in
[runs/sizing.rst](runs/sizing.rst). Every run is listed in
[runs/index.rst](runs/index.rst). Open items stand in `signoff/pending`.

## Open items and known weaknesses

- The lane's static drop is 0.99% (VDD) and 1.04% (VSS) against its 0.75%
  share, worst at a register file whose M4 supply pins meet only the thin M5
  straps. A denser grid over the banks is the fix; it needs a new lane run.
- The routed cluster misses setup by 32.3 ps at SS on 134 paths from the east
  lane's store bus to the store queue. Its whole `signoff` run, IR drop at the
  bumps and flat timing on extracted parasitics are not yet made. Flat timing after global route misses hold by 1.0 ps at FF
  in `shift` on `st_ready` to a register file. Its
  global route has no overflow, but the strip's centre runs at 80 to 100% of
  the router's capacity, and the detailed router started from about 15,000
  violations there.
- The cluster's back-end run of this pass was started through ORFS directly,
  not through `make`, so `make signoff` from a clean checkout has not been run
  end to end.
- In one lane run a repair step in the tree or global-route stage changed the
  function of three registers; sign-off's equivalence and gate-level
  simulation caught it ([runs/lane-route-1.rst](runs/lane-route-1.rst)). The
  rebuild passed at every stage, and the cause was not found.
- Lane hold at FF is +1.5 ps, less than the few ps by which flat timing can
  read a block's hold worse than the block alone.
- The lane is 27% and the top more than twice over their planned cell counts,
  and the locked planned sizes are twice the requirements' figures
  (`signoff/pending`, [runs/sizing.rst](runs/sizing.rst)).
- Six mutants survive the bench with no port-visible test found so far; each
  is listed with its reason in `signoff/pending`.
- The senders of the lane's store bus and of the shared load bus act on the
  receiver's registered ready in the same cycle, an exception to the rule that
  every lane pin is registered on both sides (see the interface's lane
  partition section).
- Independent sparse operations that all use one mask register ran at about 13
  cycles each in a probe, against 10 with four registers in turn. No test
  holds this rate.
- With random initial state, two RTL assertions (store queue and lane mask
  buffer) fire in the first clock edge, before the reset has reached them.
  Runs from a reset start are unaffected.
- The scanner's duplicated select registers are merged by synthesis, so the
  fanout is left to the resizer's buffering.
- The scan check cannot tell two chains of one clock swapped end for end, and
  simulates shift only, without delays.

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
the lock, design, bench, coverage and mutant checks at both levels, the lane
through global placement with its constraint, macro, supply and floorplan
checks, the lane's tree stage and its early views, `signoff run --early` at
both levels, and the four-state reset simulation of the cluster RTL in Icarus
(`make reset-x`), which must also fail on an RTL copy that loses a reset. A
clean run took 38 minutes on this machine with other jobs running (commit
2b9ec8d).

`make signoff` builds both levels from the committed files to GDS, writes the
lane's views, runs `signoff` at both levels and then the project's own checks:
`make scan-shift` (trace and shift of every chain at both levels, each also
run on a broken netlist that must fail), `make flat-timing` (the cluster with
its four lanes flat in OpenSTA, every mode and corner, with skew and insertion
delay across the hierarchy), `make reset-x` and `make final-checks`
(floorplan rules, utilization and Vt mix on the final layouts). Stages rerun
only when the content of their inputs changes. Other targets: `make lint`,
`make lane-place`, `make lane-final`, `make cluster-final`, `make pin-tables`,
`make cluster-bumps`, `make model` (Murphi, outside CI), `make model-unit`.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator and Icarus Verilog, and `rumur`
(Debian package) for `make model`. Build outputs go to `build/`, which may be a
link to a cache folder.
