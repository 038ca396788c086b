# Trenton-VLC

Trenton-VLC is a density-time vector lane cluster in ASAP7 for a 900 MHz core
clock. A cluster is a top level that queues decoded vector operations, holds
eight 128-bit mask registers, a load reorder buffer and a store queue, and
four copies of one hardened lane. Each lane holds 32 vector registers of 32
FP32 or INT32 elements in four register-file macros and packs the active
elements of each group into two issue slots, so an operation takes time in
proportion to its active elements. The block repeats 128 times on the chip.

![Routed cluster](runs/cluster_final.png)

The routed cluster of full run 2 (392.58 x 196.29 um, the first outline): the
control strip along the north edge, the load buffer and store queue macros
hanging from it at the west, and the four lanes (83.16 x 162 um each,
[routed lane](runs/lane_final.png)) in one row below.

**Status: not signed off.** The committed floorplan is the second outline,
sized to the plan's 44% lane utilization: the lane at 81 x 157.68 um
(12,772 um2 against the 12,800 um2 goal) and the cluster at
383.94 x 191.97 um (73,705 um2 against 74,500), with the pins moved along
their edges in order, the grids derived from the new widths, and a third of
the cluster's M7 tracks reserved for the chip by routing obstructions
([outline-2](runs/outline-2.rst)). On this outline the lane is routed and
signed off (`SIGNOFF PASS lane: 29 passed`, run with `--record` after a first
run whose only failure was `record`, because the figures had moved), at
44.00% by the plan's metric. The cluster is placed and routed globally with
no overflow, but not routed in detail or signed off, and no `make signoff`
has run from a clean checkout on this outline. Lane rows in the table below
are from outline 2 (commit 1b3b57f); cluster rows come from full run 2 on the
first outline (commit bc9aead), which this commit no longer builds.

RTL was frozen at commit 6788ada; two changes
followed, each with its reason from the first whole cluster sign-off
([cluster-signoff-1](runs/cluster-signoff-1.rst)): the RTL assertions wait
until a reset has been seen (its `gatesim` report, commit 1844da1), and each
store-queue entry holds its own enables register (its `rtl` report, commit
0026145).

`make -j2 signoff` rebuilds both levels from a clean checkout into an empty
build folder, runs `signoff` at both levels and the project's own checks.
Full run 1 (commit e87b44e, [full-run-1](runs/full-run-1.rst)) repeated every
figure of the runs before it in 2 h 28 min. Full run 2 (commit bc9aead,
[full-run-2](runs/full-run-2.rst), 2 h 10 min), whose flow places every pin from
the specification's tables and moves the lane's M5 straps clear of the
register-file halos, gave these figures on the first outline:

- The lane: `SIGNOFF PASS lane: 28 passed`, with a static drop of 0.256%
  (VDD) and 0.297% (VSS) against 0.75%.
- The cluster: `SIGNOFF FAIL cluster: 28 passed; failed: electrical;
  open: ir`. One pin, place5705/Y, has a slew of 0.3212 ns against 0.32 at SS,
  left by the routed ECO; and the VSS drop reads 2.89% against 2.25% at the
  west register files, where the analysis gives each register file more than
  twice the requirements' power (see below). Both are listed in
  `signoff/pending`.

## Targets

Figures are full run 2's (commit bc9aead, first outline) unless the row says
otherwise (the lane's routed rows are outline 2's, commit 1b3b57f); the sizes come from the synthesis runs named. The Run column names
the run or record.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Dense workload | at least 7.6 elements a cycle | 8.0 | `signoff` bench, lane and cluster | bc9aead |
| Sparse workload | at least 3.8 groups a cycle | 4.0 | `signoff` bench | bc9aead |
| Chained sparse rate | 3.2 groups a cycle, as specified | 3.2 | `signoff` bench `chain` | bc9aead |
| Bench against the model | every run passes | bench items 15 of 15 (lane), 16 of 16 (cluster); lane netlist 24 of 24 in gatesim | `signoff` bench, gatesim, [lane-final-4](runs/lane-final-4.rst) | bc9aead |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29/30, 20/20; lane 29/30, 16/20 | `signoff` mutants (CI) | bc9aead |
| Line and branch coverage | 90% | lane 100% lines, 99.6% branches; cluster 99.3%, 99.1% | `signoff` coverage (CI) | bc9aead |
| Lane setup, SS, routed | no negative slack | +23.8 ps (+19.5 in full run 2) | `signoff` lane, [outline-2](runs/outline-2.rst) | 1b3b57f |
| Lane hold, FF, routed | no negative slack | +10.3 ps | `signoff` lane | 1b3b57f |
| Lane clock | skew within 55 ps, slew at most 60 ps | 24.3 ps skew, 17.2 ps slew, port skew 10.7 ps at SS | `signoff` lane clocks | 1b3b57f |
| Lane utilization, plan's metric | 44% | 44.00% routed (41.47% on the first outline) | `make lane-layout-checks`, [outline-2](runs/outline-2.rst) | 1b3b57f |
| Lane die area | at most 12,800 um2 | 12,772 um2, goal passed | `signoff` lane goals | 1b3b57f |
| Cluster die area | at most 74,500 um2 | 73,705 um2 in this commit's floorplan, not yet signed off (77,058 in full run 2) | [outline-2](runs/outline-2.rst) | this commit |
| M7 reserved for the chip | a third of the tracks, in the layout and the abstract | 2,057 of 5,999 tracks (34.3%) in 121 full-height bands at the floorplan; the abstract leaves exactly them free (CI); not yet routed | `make cluster-abstract-check`, [outline-2](runs/outline-2.rst) | this commit |
| SLVT share | at most 35% of cells | lane 25.9% (outline 2); cluster top 12.5% (full run 2) | `vt_mix.tcl` | 1b3b57f; bc9aead |
| Lane DRC, LVS, equivalence | clean | clean (LVS traces metal to pins; the kit has no deck); detailed route 0 violations | `signoff` lane | 1b3b57f |
| Lane static IR drop | 0.75% | 0.251% VDD, 0.293% VSS, register files at their own 4.97 mW | `signoff` lane ir | 1b3b57f |
| Lane scan shift | every chain shifts | 4 chains pass; an open scan input fails trace and shift | `make scan-lane` | bc9aead |
| Cluster setup, SS, routed | no negative slack | +18.3 ps | `signoff` cluster, [full-run-2](runs/full-run-2.rst) | bc9aead |
| Cluster hold, FF, routed | no negative slack | +6.9 ps; clock skew 79.4 ps, insertion 398 ps, slew 42.7 ps | `signoff` cluster, full-run-2 | bc9aead |
| Cluster slew and capacitance | within Liberty's and the SDC's limits | 1 pin over: place5705/Y 0.3212 ns against 0.32 at SS: **missed** (0 in full run 1) | `signoff` cluster electrical, full-run-2 | bc9aead |
| Cluster global route (R4) | no overflow in the north strip | 0 on every layer with the M7 reservation, 411,198 um; the strip's centre at 80 to 100% of capacity ([map](runs/cluster_congestion.png)); M7 0.23% used | `make cluster-congestion`, [outline-2](runs/outline-2.rst) | 1b3b57f |
| Cluster detailed route | no router violation | 0 after six passes, and 0 after the ECO | full-run-2 | bc9aead |
| Cluster DRC, LVS, equivalence | clean | DRC clean (11,921 violations in sign-off 1); LVS and equivalence pass | `signoff` cluster | bc9aead |
| Cluster static IR drop at the bumps | 2.25% | VDD 2.04%; VSS 2.89% at the west register files: **missed**, with each register file at more than twice the requirements' power (1.24% and 1.62% at their figures, see below); not yet run with the limits' new macro power | `signoff` cluster ir, full-run-2 | bc9aead |
| Flat timing across the hierarchy | no negative slack | setup +18.3 ps at SS, hold +6.9 ps at FF (-4.3 ps in cluster-final-2) | `make flat-timing`, full-run-2 | bc9aead |
| Clock across the hierarchy | skew and insertion reported | SS, `func`: 135.9 ps skew over 22,204 registers; top mean 398.0 ps, lanes' mean 367.0 ps | `make flat-timing`, full-run-2 | bc9aead |
| Cluster scan shift | every chain shifts | 20 chains, 22,214 flops, pass; broken copies fail | `make scan-cluster` | bc9aead |
| Cluster floorplan rules | pass | pass; 22.78% by the plan's metric (lanes count as macros) | `make cluster-layout-checks` | bc9aead |
| Four-state reset | no unknown control output | pass | `make reset-x` (CI) | bc9aead |
| Lane size | planned 33,145 cells from trial synthesis (the requirements' estimate was about 26,000) | 33,141 at `SLOTS` = 2 | `signoff` size | 6788ada |
| Top size | planned 28,842 cells from trial synthesis (the requirements' estimate was about 12,000) | 28,842 | `cluster-synth` | 681c900 |

The sizing choice and the counts for one, two and three slots are in
[runs/sizing.rst](runs/sizing.rst). Every run is listed in
[runs/index.rst](runs/index.rst). Open items stand in `signoff/pending`.

## Open items and known weaknesses

- The cluster has not been routed in detail or signed off on the second
  outline, so its drop on the new mesh, the slew fix and the routed M7 check
  are unmeasured. The final revision's trial synthesis, which must confirm
  that its logic fits under 48% in this outline, has not finished.
- One slew miss in the cluster (full run 2): place5705/Y, a BUFx3 driving
  bit 21 of the shared load bus to all four lanes, at 0.3212 ns against
  0.32 ns at SS. The cluster's ECO had a 10% slew margin, but one miss
  survived its first repair; the ECO now repairs what still misses at twice
  the margin. Listed in `signoff/pending` until a run shows it.
- The cluster's static drop on VSS was 2.89% against 2.25% at the west
  register files (full runs 1 and 2), with the locked `power.macro_mw` of 4.0
  and 3.0 mW added to the 4.97 mW that the kit's Liberty gives each register
  file. The limits no longer give macro power, so the drop is now computed at
  4.97 mW a register file, above the requirements' 4 and 3 mW, and is an
  upper bound. Solved again from sign-off's own script with the requirements'
  figures, it read 1.24% (VSS) and 1.62% (VDD)
  ([full-run-1](runs/full-run-1.rst)). The item stays in `signoff/pending`
  until `signoff` ir passes on the new outline.
- The flow places every pin where the specification's tables put them
  (`flow/scripts/pins_from_table.tcl`) and compares the final layouts with
  the tables (`flow/scripts/pin_check.tcl`); full run 2's layouts pass that
  check at both levels, and their placements equal full run 1's.
- `lock` needs the project's work folder around the checkout: a clone
  elsewhere reads it as not applicable.
- In one lane run a repair step in the tree or global-route stage changed the
  function of three registers; sign-off's equivalence and gate-level
  simulation caught it ([runs/lane-route-1.rst](runs/lane-route-1.rst)). The
  rebuilds since passed at every stage, and the cause was not found.
- Lane hold at FF is +8.0 ps, with little room for the 4 to 6 ps by which
  flat timing can read a block's hold worse than the block alone; the
  specification now asks for at least 8 ps at the lane.
- The flat clock skew across the hierarchy rose to 135.9 ps in full run 2
  (123.2 ps in full run 1), with the lanes' mean insertion 31 ps under the
  top's; the cause has not been traced.
- The final revision (masked sum reductions) is specified in the interface
  document. Its RTL and bench changes stand as patches in `eco/final/`
  (`rtl.patch`, `bench.patch`), and its five reduction runs and the base runs
  pass against the patched RTL at both levels in a copy of the repository.
  Its trial synthesis (the flow's synthesis, counted as sign-off's size check
  counts) gave the lane 35,486 logic cells and 4,848.6 um2 of standard cells
  against the base's 33,146 and 4,547.5 (+6.6%), so the routed lane should
  land near 46.9% in this outline against 48%, and the top 33,177 logic cells
  against the size check's ceiling of 36,000. No make target applies the
  patches yet, and there is no sign-off configuration, layout, coverage or
  mutant run of the final revision. Sign-off's design check allows at most 12 bench
  runs, so the reduction runs must be chained onto base runs (`+test=a,b`).
- Six mutants survive the bench with no port-visible test found so far; each
  is listed with its reason in `signoff/pending`.
- The senders of the lane's store bus and of the shared load bus act on the
  receiver's registered ready in the same cycle, an exception to the rule that
  every lane pin is registered on both sides (see the interface's lane
  partition section).
- Independent sparse operations that all use one mask register ran at about 13
  cycles each in a probe, against 10 with four registers in turn. No test
  holds this rate.
- The RTL assertions are off until a reset has been seen, so they do not
  check the first cycles of a run from a random state.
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
| `doc/` | specification, interface, integration notes, design review, model checks |
| `runs/` | run records and pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs `signoff` with
the lock, design, bench, coverage and mutant checks at both levels, the lane
through global placement with its constraint, macro, supply and floorplan
checks, the lane's tree stage and its early views, `signoff run --early` at
both levels, the cluster's floorplan with its reserved M7 tracks and its
abstract, which must leave exactly those tracks free on M7 and is shown
failing on the flow's own abstract (`make cluster-abstract-check`), and the
four-state reset simulation of the cluster RTL in Icarus
(`make reset-x`), which must also fail on an RTL copy that loses a reset. A
clean run with an empty HOME took 26 minutes on this machine while the flow
ran beside it (commit bc9aead).

`make signoff` builds both levels from the committed files to GDS, writes the
lane's views, runs `signoff` at both levels and then the project's own checks:
`make scan-shift` (trace and shift of every chain at both levels, each also
run on a broken netlist that must fail), `make flat-timing` (the cluster with
its four lanes flat in OpenSTA, every mode and corner, with skew and insertion
delay across the hierarchy), `make reset-x` and `make layout-checks`
(floorplan rules, utilization, Vt mix and pins on the final layouts, the
cluster's abstract with its reserved M7 tracks free, and every M7 shape of the
cluster's GDS outside those tracks, each check also shown failing on a bad
input). The GDS check needs `PYTHON_EXE` to name a Python with the `klayout`
module. Every part
runs; the target fails at the end if any failed, and each part's exit status
stays in `build/signoff/status`. With `make -j2 signoff` the cluster's
synthesis and placement run beside the lane's routing, the lane's sign-off
(`SIGNOFF_LANE_JOBS` jobs) beside the cluster's back end, and the own checks
beside the cluster's sign-off. Stages rerun
only when the content of their inputs changes. `make signoff SIGNOFF_ARGS=--record` also writes the figures into
`runs/signoff.csv`. Other targets: `make lint`, `make lane-layout-checks`, `make cluster-layout-checks`, `make cluster-congestion`,
`make lane-place`, `make lane-finish`, `make cluster-finish`, `make pin-tables`,
`make cluster-bumps`, `make model` (Murphi, outside CI), `make model-unit`.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator and Icarus Verilog, and `rumur`
(Debian package) for `make model`. Build outputs go to `build/`, which may be a
link to a cache folder.
