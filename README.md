# Trenton-VLC

Trenton-VLC is a density-time vector lane cluster in ASAP7 for a 900 MHz core
clock. A cluster is a top level that queues decoded vector operations, holds
eight 128-bit mask registers, a load reorder buffer and a store queue, and
four copies of one hardened lane. Each lane holds 32 vector registers of 32
FP32 or INT32 elements in four register-file macros and packs the active
elements of each group into two issue slots, so an operation takes time in
proportion to its active elements. The block repeats 128 times on the chip.

![Routed cluster](runs/cluster_outline2_routed.png)

The routed cluster on the second outline (383.94 x 191.97 um): the control
strip along the north edge, the load buffer and store queue macros in the
west column, and the four lanes (81 x 157.68 um each,
[final revision's routed lane](runs/lane_final_revision_routed.png)) in one
row below, with the reserved M7 bands free over them.

**Status: not signed off.** Both revisions are laid out in the second
outline, sized to the plan's 44% lane utilization: the lane at
81 x 157.68 um (12,772 um2 against the 12,800 um2 goal) and the cluster at
383.94 x 191.97 um (73,705 um2 against 74,500), with a third of the
cluster's M7 tracks reserved for the chip by routing obstructions
([outline-2](runs/outline-2.rst)).

- Base revision. The lane is routed at 44.00% by the plan's metric and
  signed off (`SIGNOFF PASS lane: 30 passed`, on the outline-2 lane). The
  cluster on outline 2 (commit b67acb0) signed off with `SIGNOFF OPEN
  cluster (not signed off): 30 passed; open: ir`: the one miss was the VSS
  drop, 2.2554% against 2.25% ([cluster-outline-2](runs/cluster-outline-2.rst)).
  The cluster's floorplan and grid have changed since for that drop
  ([cluster-grid-3](runs/cluster-grid-3.rst)): the register-file columns
  stand 1.08 um further east, centred on the mesh (commit fa3dc73), and the
  top's M6 straps run at M8's pitch (commit be5b505). On the first of the two
  changes, sign-off's drop check alone read 1.9864% on the detailed-routed
  base cluster, and on both 1.9713% (VDD 1.4283%). The cluster is routed in
  detail on both changes with no violation; its ECO and sign-off have not
  run.
- Final revision (masked sum reductions). Built by make from the patches in
  `eco/final/`, in the base's outline, pins, macro places and grid, which
  its floorplans copy from the base's databases. The final lane is routed at
  47.12% (at most 48%) and signed off (`SIGNOFF PASS lane-final: 29
  passed`, with `--record`). On the first of the grid changes above, the
  final cluster routed clean in detail, and sign-off's drop check alone read
  2.3679% on VSS, the cause of the second change. Routed again on both
  changes, with no violation, it read 1.8534% (VDD 1.4706%). Its ECO routed
  clean and its sign-off failed on a setup miss of 0.4 ps at one endpoint,
  one clock pin's slew and a configuration entry, with the drop passing
  ([final-revision-1](runs/final-revision-1.rst),
  [cluster-grid-3](runs/cluster-grid-3.rst)).
- No `make signoff` has run from a clean checkout on this outline, and
  release 1.0 has not been made.

The figures below name the commit of the flow that made them. They were
built step by step in one build folder, not by one clean `make signoff`. The
cluster's figures in the base table come from the outline-2 layout of commit
b67acb0, which the grid changes above have replaced.

RTL was frozen at commit 6788ada; two changes
followed, each with its reason from the first whole cluster sign-off
([cluster-signoff-1](runs/cluster-signoff-1.rst)): the RTL assertions wait
until a reset has been seen (its `gatesim` report, commit 1844da1), and each
store-queue entry holds its own enables register (its `rtl` report, commit
0026145).

`make -j2 signoff` rebuilds both revisions at both levels from a clean
checkout into an empty build folder, runs `signoff` at each and the
project's own checks. Full runs 1 and 2 (commits e87b44e and bc9aead,
[full-run-1](runs/full-run-1.rst), [full-run-2](runs/full-run-2.rst)) did
that for the base on the first outline, in 2 h 28 min and 2 h 10 min.

## Targets

### Base revision

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Dense workload | at least 7.6 elements a cycle | 8.0 | `signoff` bench, lane and cluster | b67acb0 |
| Sparse workload | at least 3.8 groups a cycle | 4.0 | `signoff` bench | b67acb0 |
| Chained sparse rate | 3.2 groups a cycle, as specified | 3.2 | `signoff` bench `chain` | b67acb0 |
| Bench against the model | every run passes | bench 15 of 15 (lane), 16 of 16 (cluster); gatesim 24 of 24 at the cluster | `signoff` lane and cluster, [cluster-outline-2](runs/cluster-outline-2.rst) | b67acb0 |
| Mutants | 85% of 30, 70% of 20 in control | cluster and lane pass (survivors listed in `signoff/pending`) | `signoff` mutants | b67acb0 |
| Line and branch coverage | 90% | lane 100% lines, 99.6% branches; cluster 99.3%, 99.1% | `signoff` coverage | bc9aead |
| Lane setup, SS, routed | no negative slack | +23.8 ps | `signoff` lane, [outline-2](runs/outline-2.rst) | 1b3b57f |
| Lane hold, FF, routed | at least 8 ps at the lane | +10.3 ps | `signoff` lane | 1b3b57f |
| Lane clock | skew within 55 ps, slew at most 60 ps | 24.3 ps skew, 17.2 ps slew, port skew 10.7 ps at SS | `signoff` lane clocks | 1b3b57f |
| Lane utilization, plan's metric | 44% | 44.00% | `make lane-layout-checks` (bounds 43.5 to 44.5%) | 5355ec8 |
| Lane die area | at most 12,800 um2 | 12,772 um2, goal passed | `signoff` lane goals | 1b3b57f |
| Lane static IR drop | 0.75% | 0.251% VDD, 0.293% VSS | `signoff` lane ir | 1b3b57f |
| Cluster setup, SS, routed | no negative slack | +11.5 ps | `signoff` cluster, [cluster-outline-2](runs/cluster-outline-2.rst) | b67acb0 |
| Cluster hold, FF, routed | no negative slack | +8.2 ps | `signoff` cluster | b67acb0 |
| Cluster clock | within sign-off's clock limits | skew 82.7 ps over the top's registers, insertion 378.1 ps, slew 31.8 ps, port skew 50.0 ps | `signoff` cluster clocks | b67acb0 |
| Cluster die area | at most 74,500 um2 | 73,705 um2, goal passed | `signoff` cluster goals | b67acb0 |
| M7 reserved for the chip | a third of the tracks, in the layout and the abstract | 2,057 of 5,999 tracks (34.3%) in 121 bands; no M7 shape in them among 26,489 on the routed GDS; the abstract leaves exactly them free | `make cluster-layout-checks` | b67acb0 |
| Cluster global route (R4) | no overflow in the north strip | 0 on every layer, 411,198 um ([map](runs/cluster_congestion.png)) | [outline-2](runs/outline-2.rst) | 1b3b57f |
| Cluster detailed route | no router violation | 0 (49 min); the ECO's router left 489, the route repair 0, the slew round 0 | [cluster-outline-2](runs/cluster-outline-2.rst) | b67acb0 |
| Cluster DRC, LVS, equivalence | clean | pass (DRC on 156 of 780 windows, as sign-off draws them) | `signoff` cluster | b67acb0 |
| Cluster slew and capacitance | within Liberty's and the SDC's limits | pass after the slew round (the route repair had left place5651/Y at 0.3399 ns against 0.32) | `signoff` cluster electrical, [cluster-outline-2](runs/cluster-outline-2.rst) | b67acb0 |
| Cluster static IR drop at the bumps | 2.25% | VDD 2.17%; VSS 2.2554%: **missed** by 0.005 points, register files at their own 4.97 mW (above the requirements' 4 and 3 mW). New grid, detailed-routed database before the ECO: VDD 1.4283%, VSS 1.9713% (not yet of a signed-off layout) | `signoff` cluster ir; `signoff --only ir` ([cluster-grid-3](runs/cluster-grid-3.rst)) | b67acb0; be5b505 |
| SLVT share | at most 35% of cells | lane 25.9%, cluster top 12.8% | `vt_mix.tcl` | b67acb0 |
| Flat timing across the hierarchy | no negative slack | setup +13.0 ps at SS, hold +8.2 ps at FF, every mode and corner, nothing unlinked or unannotated | `make flat-timing` | b67acb0 |
| Clock across the hierarchy | skew and insertion reported | SS, `func`: 106.4 ps skew over 22,204 registers; top mean 378.1 ps, lanes' mean 358.6 ps (135.9 ps in full run 2) | `make flat-timing` | b67acb0 |
| Scan shift | every chain shifts | lane 4 chains (longest 1,083), cluster 20 chains, 22,214 flops (longest 1,613, 3,290 shift cycles) pass; broken copies fail | `make scan-shift` | b67acb0 |
| Four-state reset | no unknown control output | pass | `make reset-x` (CI) | b67acb0 |
| Lane size | planned 33,145 cells (the requirements' estimate was about 26,000) | 37,616 synthesized, sign-off's count | `signoff` size | 16ea8af |
| Top size | planned 28,842 cells (the requirements' estimate was about 12,000) | 31,496 synthesized, sign-off's count | `signoff` size | 16ea8af |

### Final revision

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Reductions against the model | every run passes, FP32 bit for bit | bench 15 of 15 (lane), 16 of 16 (cluster), with five reduction runs chained onto base runs | `make function-final` (CI), `signoff` lane-final, `signoff` cluster-final bench | 94d42f2 (lane), 3c67539 (cluster) |
| Unit tests in the final tree | pass | lane 470 ops, slot, top 22 of 22, topb, model 14,200 checks | `make -C build/final/tests/unit/...` | fa8caee |
| Coverage and mutants | as for the base | lane 100% lines, 99.7% branches, mutants pass (survivors are the base's); cluster 99.43% lines, 99.34% branches, mutants 28/30 and 20/20 (survivors 4 and 19 listed in `signoff/pending`; 108 is caught by the core reset on a full store queue) | `signoff` lane-final; `signoff` cluster-final bench, coverage, mutants | 3c67539 |
| Outline, pins, macro places, grid | equal to the base's | `frame_check` pass on the floorplan and the routed lane; `[frozen]` pins, pin order and outline pass at the lane | `make lane-final-layout-checks`, `signoff` lane-final | 94d42f2 |
| Lane utilization, plan's metric | at most 48% | 47.12% | `make lane-final-layout-checks` | 94d42f2 |
| Lane setup and hold | no negative slack, 8 ps hold at the lane | +24.7 ps SS, +8.7 ps FF | `signoff` lane-final | 94d42f2 |
| Lane sign-off | SIGNOFF PASS | `SIGNOFF PASS lane-final: 29 passed` (a first run failed only `record`, as the configuration had no row yet) | `signoff` lane-final --record | 94d42f2 |
| Top size | at most 36,000 synthesized cells | 35,127 | `cluster-final-synth` | fa8caee |
| Cluster layout | routed and signed off | new grid: global route +30.2 ps, no overflow, detailed route 0 violations (73 min); the ECO routed clean | [cluster-grid-3](runs/cluster-grid-3.rst) | be5b505 |
| Cluster static IR drop | 2.25% | detailed-routed database before the ECO: columns on the mesh alone VSS 2.3679% (**missed**); with M6 at M8's pitch, after the ECO, VSS 1.8531%, pass | `signoff --only ir`; `signoff` cluster-final | fa3dc73; d1edc25 |
| Cluster sign-off | SIGNOFF PASS | `SIGNOFF FAIL cluster-final: 26 passed; failed: structure, frozen, slack, clocks`: setup **-0.4 ps** on one endpoint, one clock pin at **73.8 ps** slew (TT, limit 60), a configuration entry since removed, and `frozen` without the base's database; hold +8.6 ps, DRC, LVS, drop pass | `signoff` cluster-final --record ([cluster-grid-3](runs/cluster-grid-3.rst)) | d1edc25 |

The sizing choice and the counts for one, two and three slots are in
[runs/sizing.rst](runs/sizing.rst). Every run is listed in
[runs/index.rst](runs/index.rst). Open items stand in `signoff/pending`.

## Open items and known weaknesses

- The cluster's VSS drop missed by 0.005 points at the west register files
  on outline 2 (2.89% on the first outline, 2.2554% with the second
  outline's derived grid). The third attempt, register-file columns centred on
  the mesh, read 1.9864% on the routed base and 2.3679% on the routed final
  revision; with the M6 straps at M8's pitch as well, the routed databases
  read 1.9713% and 1.8534% (sign-off's drop check alone, before the ECO).
  Neither revision's cluster has been through its ECO or signed off on the
  new grid, so the pending row stays. The drop is computed at the register files' own
  4.97 mW, above the requirements' figures, so it is an upper bound.
- The ECO's router leaves 489 violations on this outline, which the route
  repair clears in one round. Its iterations after the fourth take no time,
  so bounding them saves nothing: the ECO's hour on the base cluster is two
  whole passes of the router, the first stopped by DRT-1231 on a pin beside a
  moved cell and run again (log of the outline-2 ECO). The ECO, route repair
  and slew round together took about three hours of that build.
- The final cluster has not been through its ECO or sign-off. `make handoff`
  has built the views of the base lane and the final lane (both signed off)
  and of the base cluster (sign-off OPEN on the drop), in this session's
  build folder; the final cluster's cannot be built yet. Sign-off extracts
  with one set of RC rules, so the SPEF files of the three corners are
  identical.
- The copy of the base's grid creates the VDD terminal before VSS, so the
  final lane's abstract lists the two supply pins in the other order.
- `lock` needs the project's work folder around the checkout: a clone
  elsewhere reads it as not applicable.
- In one lane run a repair step in the tree or global-route stage changed the
  function of three registers; sign-off's equivalence and gate-level
  simulation caught it ([runs/lane-route-1.rst](runs/lane-route-1.rst)). The
  rebuilds since passed at every stage, and the cause was not found.
- The flat clock skew (106.4 ps on outline 2, 135.9 ps in full run 2) is the
  two trees' spreads added: the top balances each lane's pin to the lane's
  latest flop, so its earliest flops run about 50 ps ahead (specification,
  clocking). It cost no margin in flat timing (setup +13.0 ps, hold +8.2 ps).
- The scanner's copied select registers are merged by synthesis. The lane's
  worst paths at placement on outline 2, in both revisions, run into and
  within the slots' FMA and not through the scanner's select fanout, so the
  copies are not kept.
- Six mutants survive the base bench and one more the final revision's
  (`cluster-final` 4, which changes `cmp_data` only while `cmp_valid` is
  low); each is listed with its reason in `signoff/pending`.
- The senders of the lane's store bus and of the shared load bus act on the
  receiver's registered ready in the same cycle, an exception to the rule that
  every lane pin is registered on both sides (see the interface's lane
  partition section).
- Independent sparse operations that all use one mask register ran at about 13
  cycles each in a probe, against 10 with four registers in turn. No test
  holds this rate.
- The RTL assertions are off until a reset has been seen, so they do not
  check the first cycles of a run from a random state.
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
(`make reset-x`), which must also fail on an RTL copy that loses a reset.
For the final revision it builds the patched copy (`make final-tree`) and runs
the design and bench checks at both levels (`make function-final`) and the
four-state reset simulation of its RTL (`make reset-x-final`). A clean run
with an empty HOME took 23 minutes on this machine before the final
revision's checks were added (commit 66334d9), and 28 minutes with them
while other runs shared the machine (commit b67acb0).

`make signoff` builds both revisions at both levels from the committed files
to GDS, writes the lanes' views, runs `signoff` at each (`lane`, `cluster`,
`lane-final`, `cluster-final`) and then the project's own checks on each
revision (the final revision's with the `-final` targets, which also compare
its outline, pins, macro places and grid with the base's by `frame_check.tcl`):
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
`make cluster-bumps`, `make model` (Murphi, outside CI), `make model-unit`,
and the stage targets of the final revision (`make lane-final-eco`,
`make cluster-final-eco` and the others in `flow/final.mk`).

`make handoff` builds the views for chip integration from the databases after
the ECO, for both levels and both revisions, into `build/handoff/REVISION/LEVEL`
(GDS, netlist, LEF abstract, Liberty at SS, TT and FF, sign-off's SPEF, the SDC
of each mode, and a manifest). It starts neither the flow nor sign-off and
fails when one of them has not run; the integration notes list the views.

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator and Icarus Verilog, and `rumur`
(Debian package) for `make model`. Build outputs go to `build/`, which may be a
link to a cache folder.
