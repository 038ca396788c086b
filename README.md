# Trenton-VLC

Trenton-VLC is a density-time vector lane cluster in ASAP7 for a 900 MHz core
clock. A cluster is a top level that queues decoded vector operations, holds
eight 128-bit mask registers, a load reorder buffer and a store queue, and
four copies of one hardened lane. Each lane holds 32 vector registers of 32
FP32 or INT32 elements in four register-file macros and packs the active
elements of each group into two issue slots, so an operation takes time in
proportion to its active elements. The block repeats 128 times on the chip.

![Signed-off cluster](runs/cluster_signoff_gds.png)

The base cluster of release 1.0 as signed off (383.94 x 191.97 um), drawn from
its merged GDS (release run 1) with only the cells' diffusion and the register
files: logic in amber, flip-flops and clock gates in blue, the twenty register
files in green. The control strip runs along the north edge, the load buffer
and store queue macros stand in the west column, and the four lanes (81 x
157.68 um each) sit in one row below with the channels between them. The
supply mesh, the reserved M7 tracks and all routing are left out
(`make cluster-pictures`; [final revision](runs/cluster_final_signoff_gds.png)).
The full routed pictures are [the base cluster](runs/cluster_signoff.png),
[the final revision's](runs/cluster_final_signoff.png) and
[the final revision's lane](runs/lane_final_revision_routed.png).

**Status: release 1.0, signed off; the lane's density-time mend is laid out
again and signed off at all four levels.** Commit 77b216f mends the lane's
`op_ready` look-ahead, which lost one issue cycle after an operation whose
group 6 is dense and whose group 7 is not (10 cycles an operation for 9 under
lane mask 0x1F111111), and `make density` now holds every operation to its
density time ([density-time-1](runs/density-time-1.rst)). That RTL change
needed new layouts of both lanes and both clusters, built from an empty
folder. On them `signoff` gives SIGNOFF PASS at `lane`, `cluster`,
`lane-final` and `cluster-final`, the clusters after the closing round of
commit e3dbfee, which splits a high-fanout net on a failing path behind new
buffers and repairs hold to 8 ps; the project's own checks pass on both
revisions. Release 1.1, which gates the clocks of the
twenty register files to cut the workload's power by at least 20% at every
level ([gating-1](runs/gating-1.rst)), was signed off step by step on the RTL
before the mend (commits 206a287 and b3a3997); its release run has not been
made, so release 1.1 is not declared. Release 1.0 stays buildable from its
commit.

**Release 1.0.** Release 1.0 is commit 4d1ee70. From a
clean clone of it, with an empty build folder, `make -j2 signoff` ended with
SIGNOFF PASS at `lane`, `cluster`, `lane-final` and `cluster-final` and every
own check passing; `signoff run --release` at each of the four levels passed
with nothing open, and `make handoff` built the views of both revisions from
those databases ([release-1](runs/release-1.rst)). The run began from commit
a4f233b and, stopped once by the out-of-memory killer and once by the end of
a session, resumed from 4d1ee70 in the same
folder: the commits between change no stage's inputs. Both revisions
use the second outline, sized to the plan's 44% lane utilization: the lane at
81 x 157.68 um (12,772 um2 against the 12,800 um2 goal) and the cluster at
383.94 x 191.97 um (73,705 um2 against 74,500). A third of the cluster's M7
tracks is reserved for the chip by routing obstructions
([outline-2](runs/outline-2.rst)).

- Base revision. The lane is routed at 44.00% by the plan's metric and
  signed off (`SIGNOFF PASS lane: 30 passed`, on the outline-2 lane). The
  cluster is signed off on its third grid (`SIGNOFF PASS cluster: 30
  passed`, [cluster-close-1](runs/cluster-close-1.rst)). On that grid the
  register-file columns are centred on the mesh (commit fa3dc73) and the top's
  M6 straps run at M8's pitch (commit be5b505,
  [cluster-grid-3](runs/cluster-grid-3.rst)). The VSS drop, missed by 0.005
  points on outline 2, is 1.9713% there.
- Final revision (masked sum reductions). Built by make from the patches in
  `eco/final/`, in the base's outline, pins, macro places and grid, which
  its floorplans copy from the base's databases. The final lane is routed at
  47.12% (at most 48%) and signed off (`SIGNOFF PASS lane-final: 29
  passed`). The final cluster is signed off on the third grid (`SIGNOFF
  PASS cluster-final: 30 passed`, `frozen` against the base's database
  included). It first failed on a setup miss of 0.4 ps at one endpoint and on
  one clock pin at 73.8 ps of slew. A closing round after the ECO's slew round
  (`flow/scripts/eco_close.tcl`, commit 1f85e14) fixed both
  ([cluster-close-1](runs/cluster-close-1.rst)).
- Release run 1 ([release-1](runs/release-1.rst)) rebuilt every layout with
  the step-by-step builds' stage names, both clusters' routed DEF equal byte
  for byte, and gave every sign-off figure of the four levels again, equal
  except the simulation's run time.

The figures below name the commit of the flow or configuration that made
them. They were first built step by step in one build folder; release run 1,
a clean `make signoff` of commit 4d1ee70 (begun from a4f233b), made every
sign-off and own-check figure again, equal.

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
| Dense workload | at least 7.6 elements a cycle | 8.0 | `signoff` bench, lane and cluster | a4f233b |
| Sparse workload, independent operations with one or two active elements a group | at least 3.8 groups a cycle | 4.0 | `signoff` bench | a4f233b |
| Chained sparse rate | 3.2 groups a cycle, as specified | 3.2 | `signoff` bench `chain` | a4f233b |
| Density time at operation boundaries | every operation takes the sum of its groups' cycles, by the specification's rules | 38 cases: independent operations under ADD, FMA and CMPEQ, chains, and operations behind a group 7 that waits on a pending group; every transfer and done gap as the rule gives, in both revisions; the RTL before the mend fails 22 of them (10 cycles for 9 under 0x1F111111) | `make density density-final density-fault` (CI) | d91fca8 |
| Bench against the model | every run passes | bench 15 of 15 (lane), 16 of 16 (cluster); gatesim 24 of 24 at the cluster | `signoff` lane and cluster, [cluster-close-1](runs/cluster-close-1.rst) | a4f233b |
| Mutants | 85% of 30, 70% of 20 in control | cluster 29 of 30 and 20 of 20; lane passes (survivors listed in `signoff/pending`) | `signoff` mutants | a4f233b |
| Line and branch coverage | 90% | lane 100% lines, 99.6% branches (bc9aead); cluster 99.28%, 99.14% | `signoff` coverage | a4f233b |
| Lane setup, SS, routed | no negative slack | +23.8 ps | `signoff` lane, [outline-2](runs/outline-2.rst) | 1b3b57f |
| Lane hold, FF, routed | at least 8 ps at the lane | +10.3 ps | `signoff` lane | 1b3b57f |
| Lane clock | skew within 55 ps, slew at most 60 ps | 24.3 ps skew, 17.2 ps slew, port skew 10.7 ps at SS | `signoff` lane clocks | 1b3b57f |
| Lane utilization, plan's metric | 44% | 44.00% | `make lane-layout-checks` (bounds 43.5 to 44.5%) | 5355ec8 |
| Lane die area | at most 12,800 um2 | 12,772 um2, goal passed | `signoff` lane goals | 1b3b57f |
| Lane static IR drop | 0.75% | 0.251% VDD, 0.293% VSS | `signoff` lane ir | 1b3b57f |
| Lane workload power, release 1.1 | at most 27.98 mW, 20% under release 1.0's 34.97 mW | 22.74 mW (sign-off's 38.74 mW less the 16 mW added for the register files) | `signoff` lane power and goals, [gating-1](runs/gating-1.rst) | 6f98f81 |
| Lane at release 1.1, before the density-time mend | SIGNOFF PASS, drop at most 0.5% with 4 mW a register file | `SIGNOFF PASS lane: 29 passed`; setup +6.9 ps, hold +10.8 ps, drop 0.2486%, utilization 44.16% | `signoff` lane, `make lane-layout-checks` | 6f98f81 |
| Cluster workload power, release 1.1 | at most 134.5 mW, 20% under release 1.0's 168.16 mW | 102.18 mW (sign-off's 180.18 mW less 78 mW added); derived 102.9 mW from the duty table | `signoff` cluster power and goals, [gating-1](runs/gating-1.rst) | b3a3997 |
| Cluster at release 1.1, before the density-time mend | SIGNOFF PASS, drop at most 2.5% with the added register-file power | `SIGNOFF PASS cluster: 30 passed` on the second tree; setup +28.8 ps SS, hold +5.5 ps FF, port skew 48.6 ps (at most 55.6), mean arrival 403.2 ps, clock slew 20.9 ps TT, drop 1.5823%; own flat timing (setup +6.9 ps, hold +5.5 ps), scan and layout checks pass. The first layout failed on setup (-18.1 ps) and port skew (62.6 ps) | `signoff` cluster --record, `make flat-timing scan-shift layout-checks`, [gating-1](runs/gating-1.rst) | b3a3997 |
| Lane after the density-time mend | SIGNOFF PASS, own workload power at most 27.98 mW | `SIGNOFF PASS lane: 29 passed`; setup +37.3 ps SS, hold +4.9 ps FF (below the lane's 8 ps on one scan input path, see the open items), drop 0.258%, own workload power 22.60 mW (sign-off's 38.60 mW less 16 mW), mutants 86.7% and 80% with the lane's own benches (65% by the testbench alone); utilization 43.92%, SLVT 26.3% | `signoff` lane --record, `make lane-layout-checks`, [density-time-1](runs/density-time-1.rst) | 77b216f (RTL), d91fca8 (benches) |
| Cluster after the density-time mend | SIGNOFF PASS, own workload power at most 134.5 mW | `SIGNOFF PASS cluster: 30 passed` after the closing round of commit e3dbfee; setup +27.0 ps SS, hold +0.45 ps FF, drop VDD 1.58% and VSS 1.43%, own workload power 101.59 mW (sign-off's 179.59 mW less 78 mW); own flat timing (setup +27.0 ps, hold +0.4 ps, skew 84.0 ps at SS), scan (22,214 flops), reset, duty and layout checks pass, SLVT 12.3% at the top. The first sign-off failed on setup -43.4 ps, hold -5.6 ps and slew on the load buffer's 127-load input-enable net | `signoff` cluster --record, `make flat-timing scan-shift layout-checks`, [density-time-1](runs/density-time-1.rst) | e3dbfee |
| Cluster setup, SS, routed | no negative slack | +6.5 ps | `signoff` cluster, [cluster-close-1](runs/cluster-close-1.rst) | a4f233b |
| Cluster hold, FF, routed | no negative slack | +7.4 ps | `signoff` cluster | a4f233b |
| Cluster clock | within sign-off's clock limits | slew 22.9 ps at TT, port skew 24.7 ps at SS, mean arrival 419.2 ps at SS | `signoff` cluster clocks | a4f233b |
| Cluster die area | at most 74,500 um2 | 73,705 um2, goal passed | `signoff` cluster goals | a4f233b |
| M7 reserved for the chip | a third of the tracks, in the layout and the abstract | 2,057 of 5,999 tracks (34.3%) in 121 bands; no M7 shape in them among 27,469 on the routed GDS; the abstract leaves exactly them free | `make cluster-layout-checks` | a4f233b |
| Cluster global route (R4) | no overflow in the north strip | 0 on every layer, +31.6 ps, 408,403 um on the third grid; 0 and 411,198 um on outline 2 ([map](runs/cluster_congestion.png)) | [cluster-grid-3](runs/cluster-grid-3.rst), [outline-2](runs/outline-2.rst) | be5b505 |
| Cluster detailed route | no router violation | 0 (71 min); the ECO's router left 536, the route repair 0; the slew and closing rounds had nothing to repair | [cluster-grid-3](runs/cluster-grid-3.rst), [cluster-close-1](runs/cluster-close-1.rst) | 1f85e14 |
| Cluster DRC, LVS, equivalence | clean | pass (DRC deck of 258 rules) | `signoff` cluster | a4f233b |
| Cluster slew and capacitance | within Liberty's and the SDC's limits | pass, worst place5584/Y 0.286 ns against 0.32 at SS | `signoff` cluster electrical | a4f233b |
| Cluster static IR drop at the bumps | 2.25% | VDD 1.4283%, VSS 1.9713%, register files at their own 4.97 mW (above the requirements' 4 and 3 mW, so an upper bound); outline 2 had missed at 2.2554% | `signoff` cluster ir, [cluster-close-1](runs/cluster-close-1.rst) | a4f233b |
| SLVT share | at most 35% of cells | lane 25.9%, cluster top 12.7% | `vt_mix.tcl` | a4f233b |
| Flat timing across the hierarchy | no negative slack | setup +6.5 ps at SS, hold +7.4 ps at FF, every mode and corner, nothing unlinked or unannotated | `make flat-timing` | a4f233b |
| Clock across the hierarchy | skew and insertion reported | SS, `func`: 128.2 ps skew over 22,204 registers; top mean 419.2 ps, lanes' mean 398.0 ps (106.4 ps on outline 2, 135.9 ps in full run 2) | `make flat-timing` | a4f233b |
| Scan shift | every chain shifts | lane 4 chains (longest 1,083), cluster 20 chains, 22,214 flops (longest 1,613, 3,290 shift cycles) pass; broken copies fail | `make scan-shift` | a4f233b |
| Four-state reset | no unknown control output | pass | `make reset-x` (CI) | a4f233b |
| Lane size | planned 33,145 cells (the requirements' estimate was about 26,000) | 37,616 synthesized, sign-off's count | `signoff` size | 16ea8af |
| Top size | planned 28,842 cells (the requirements' estimate was about 12,000) | 31,496 synthesized, sign-off's count | `signoff` size | 16ea8af |

### Final revision

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| Reductions against the model | every run passes, FP32 bit for bit | bench 15 of 15 (lane), 16 of 16 (cluster), with five reduction runs chained onto base runs | `make function-final` (CI), `signoff` lane-final, `signoff` cluster-final bench | 94d42f2 (lane), 3c67539 (cluster) |
| Unit tests in the final tree | pass | lane 470 ops, slot, top 22 of 22, topb, model 14,200 checks | `make -C build/final/tests/unit/...` | fa8caee |
| Coverage and mutants | as for the base | lane 100% lines, 99.7% branches, mutants pass (survivors are the base's); cluster 99.43% lines, 99.34% branches, mutants 28/30 and 20/20 (survivors 4 and 19 listed in `signoff/pending`; 108 is caught by the core reset on a full store queue) | `signoff` lane-final; `signoff` cluster-final bench, coverage, mutants | 3c67539 |
| Outline, pins, macro places, grid | equal to the base's | `frame_check` pass on the floorplans and the routed layouts of both levels; `[frozen]` pins, pin order and outline pass at the lane and the cluster | `make final-layout-checks`, `signoff` lane-final and cluster-final | a4f233b |
| Lane utilization, plan's metric | at most 48% | 47.12% | `make lane-final-layout-checks` | 94d42f2 |
| Lane setup and hold | no negative slack, 8 ps hold at the lane | +24.7 ps SS, +8.7 ps FF | `signoff` lane-final | 94d42f2 |
| Lane sign-off | SIGNOFF PASS | `SIGNOFF PASS lane-final: 29 passed` (a first run failed only `record`, as the configuration had no row yet) | `signoff` lane-final --record | 94d42f2 |
| Lane workload power, release 1.1 | at most 28.78 mW, 20% under release 1.0's 35.98 mW | 23.67 mW (sign-off's 39.67 mW less 16 mW) | `signoff` lane-final power and goals, [gating-1](runs/gating-1.rst) | 6f98f81 |
| Lane at release 1.1, before the density-time mend | SIGNOFF PASS, at most 48% | `SIGNOFF PASS lane-final: 29 passed`; setup +21.9 ps, hold +10.3 ps, drop 0.2724%, utilization 47.33% | `signoff` lane-final, `make lane-final-layout-checks` | 6f98f81 |
| Cluster workload power, release 1.1 | at most 138.8 mW, 20% under release 1.0's 173.52 mW | 107.21 mW (sign-off's 185.21 mW less 78 mW added) | `signoff` cluster-final power and goals, [gating-1](runs/gating-1.rst) | b3a3997 |
| Cluster at release 1.1, before the density-time mend | SIGNOFF PASS, drop at most 2.5% with the added register-file power | `SIGNOFF PASS cluster-final: 30 passed`; setup +0.8 ps SS, hold +1.3 ps FF, port skew 34.1 ps, mean arrival 407.7 ps, clock slew 26.3 ps TT, drop 1.6211%; own flat timing (the same worst paths), scan, frame and layout checks pass | `signoff` cluster-final --record, `make flat-timing-final scan-shift-final final-layout-checks`, [gating-1](runs/gating-1.rst) | b3a3997 |
| Lane after the density-time mend | SIGNOFF PASS, own workload power at most 28.78 mW | `SIGNOFF PASS lane-final: 29 passed` after the route repair; setup +16.9 ps SS, hold +10.0 ps FF, drop 0.262%, own workload power 23.65 mW (39.65 mW less 16 mW), mutants 86.7% and 85%; utilization 47.15%, SLVT 26.6%, `frame_check` pass. The first layout failed only `routing` (one Corner Spacing on M3) | `signoff` lane-final --record, [density-time-1](runs/density-time-1.rst) | 77b216f (RTL), e14605e (route repair) |
| Cluster after the density-time mend | SIGNOFF PASS, own workload power at most 138.8 mW | `SIGNOFF PASS cluster-final: 30 passed` (`frozen` included) after the closing round of commit e3dbfee; setup +3.8 ps SS, hold +2.9 ps FF, drop VDD 1.62% and VSS 1.46%, own workload power 107.14 mW (185.14 mW less 78 mW); own flat timing (setup +2.0 ps on a top-to-lane store path, hold +2.9 ps), scan (24,535 flops), `frame_check`, reset, duty and layout checks pass, SLVT 10.9% at the top. The first sign-off failed on setup -0.19 ps at one endpoint | `signoff` cluster-final --record, `make flat-timing-final scan-shift-final final-layout-checks`, [density-time-1](runs/density-time-1.rst) | e3dbfee |
| Top size | at most 36,000 synthesized cells | 35,127 | `cluster-final-synth` | fa8caee |
| Cluster layout | routed and signed off | global route +30.2 ps, no overflow; detailed route 0 violations (73 min); the ECO routed clean; the closing round moved one clock pin and resized 12 cells, routed clean | [cluster-grid-3](runs/cluster-grid-3.rst), [cluster-close-1](runs/cluster-close-1.rst) | 1f85e14 |
| Cluster static IR drop | 2.25% | VDD 1.4706%, VSS 1.8531% (columns on the mesh alone had read VSS 2.3679% before the ECO, fixed by M6 at M8's pitch) | `signoff` cluster-final ir | a4f233b |
| Cluster sign-off | SIGNOFF PASS | `SIGNOFF PASS cluster-final: 30 passed`; the run before the closing round failed on setup -0.4 ps at one endpoint and one clock pin at 73.8 ps slew at TT | `signoff` cluster-final --record, [cluster-close-1](runs/cluster-close-1.rst) | a4f233b |
| Cluster setup and hold | no negative slack | +10.4 ps at SS, +8.6 ps at FF | `signoff` cluster-final | a4f233b |
| Cluster clock | within sign-off's clock limits | slew 27.0 ps at TT, port skew 46.0 ps at SS, mean arrival 422.2 ps at SS | `signoff` cluster-final clocks | a4f233b |
| Flat timing and clock across the hierarchy | no negative slack | setup +14.5 ps at SS, hold +8.6 ps at FF; skew 111.7 ps over 24,525 registers at SS | `make flat-timing-final` | a4f233b |
| Scan shift | every chain shifts | lane 4 chains (longest 1,190), cluster 20 chains of 24,535 flops (longest 1,819, 3,702 shift cycles); broken copies fail | `make scan-shift-final` | a4f233b |
| Four-state reset, Vt mix | pass, at most 35% SLVT | pass; SLVT lane 26.2%, cluster top 10.8% | `make reset-x-final`, `vt_mix.tcl` | a4f233b |

The sizing choice and the counts for one, two and three slots are in
[runs/sizing.rst](runs/sizing.rst). Every run is listed in
[runs/index.rst](runs/index.rst). Open items stand in `signoff/pending`.

## Open items and known weaknesses

- Release 1.1 is not made. Its clean release run (about five and a half
  hours at `make -j2` on release 1.0's flow) waits; all four levels are now
  signed off on the mended RTL, step by step in one build folder
  ([density-time-1](runs/density-time-1.rst)).
- The mended clusters pass sign-off with thin hold at FF: +0.45 ps at the base
  and +2.9 ps at the final revision, both from the top's `scan_in[17]` into a
  scan input (of the store queue's and of the mask unit's registers). The
  final cluster's setup is +3.8 ps at sign-off, on the endpoint
  `u_cmp/u_add/s1_shift[1]` that has been its worst since the third grid, and
  +2.0 ps in flat timing, on a path from the store queue into lane 3. The
  closing round repairs hold to 8 ps by the flow's own extraction, which reads
  these scan inputs better than sign-off does.
- The closing round of commit e3dbfee splits a net of more than 32 loads on a
  path under its 25 ps setup margin behind new buffers. It found the base
  cluster's 127-load input-enable net of the load buffer, which the ECO's slew
  repair had only fed through two BUFx24 in series, and sign-off's extraction
  reads such a net 25 to 35% slower than the flow's. The split is made in the
  closing round, after routing, not at placement.
- At release 1.1's lane mutants bar, only the cluster testbench counts: it
  catches 13 of the lane's 20 control mutants (65%, against 70%) once the
  mend's look-ahead term entered the draw. The lane's own benches, which
  sign-off counts outside a release, catch three more, among them the mend's
  term held at 0; the testbench is locked, so `signoff run --release` would
  fail the lane's `mutants` (`lane-release-mutants` in `signoff/pending`). The
  final lane's draw reaches 75% by the testbench alone.
- The mended lane's worst hold path at FF is `scan_in[1]` into a slot's scan
  input, at +4.9 ps, under the 8 ps that the lane keeps for flat timing at the
  top; every internal path has at least +11.2 ps. The cluster's flat timing
  on the mended layouts, with the top's scan driver in place, finds no
  negative slack across the hierarchy (worst hold +0.4 ps, on a top path).
- Sign-off's routing check found one Corner Spacing on M3 in the first final
  lane on the mended RTL that the detailed router had not counted. The final
  lane's ECO stage now routes the two nets again
  (`flow/lane/final_route_fix.rpt`, commit e14605e); the check has no
  counterpart in the flow, so a next layout change can bring another such miss
  to light only at sign-off.
- Before the mend, the final cluster passed at release 1.1 with setup +0.8 ps
  at SS and hold +1.3 ps at FF. Its ECO's repair read +40.6 ps by the estimate
  of the nets it changed and -31.9 ps once they were routed (the base
  cluster's estimate held within 6 ps); the closing round's two pin swaps on
  the worst path (`u_seq/dispatch_pointer` to a mask register's clock-gate
  enable) closed it. A rebuild that differs in any stage could miss by a few
  picoseconds.
- The first base-cluster layout of release 1.1 failed sign-off on setup and
  port skew because the tree builder put the top's 57 clock gates on a macro
  tree clustered by fours within 315 um, and its latency balancing then added
  38 delay buffers. The cluster's `CTS_ARGS` now cluster the gates like
  registers; this depends on the tree builder's treatment of clock gates as
  macro sinks, which a later OpenROAD may change. The base cluster's port
  skew, 48.6 ps against 55.6, is nearer its bar than release 1.0's 24.7 ps:
  the load buffer's input registers sit on a leaf that the tree reaches
  through a long wire. The flow's closing-round estimate had read that first
  layout's failing input path at +17.6 ps, against sign-off's -18.1 ps.
- The base lane's setup slack fell from +23.8 to +6.9 ps at release 1.1, and
  is +37.3 ps on the mended RTL's layout. The worst path was unchanged logic
  in the slot FMA; the lane's tree is one buffer stage deeper because the tree
  builder gives the two write-register gates a root branch of their own, so
  the registers' mean clock is 23 ps later at SS and 12 ps later at FF than at
  release 1.0, and the routed base lane has 135 more hold buffers (2,433).
- The gating's power-only mutants (lane mutants 0, 14, 15, 98 and 105 of the
  sign-off run on the mended RTL, 0, 14, 15, 97 and 103 before it) survive the
  bench, which cannot see power at the ports. `make duty-mutants` shows the
  duty test catching each, on the mended RTL too (commit 86fbc33; its patches
  keep the earlier numbers and apply unchanged); mutant 109
  (107 before, an extra even-bank read that the workload never triggers) is
  answered by a bank-read check on other bench runs (see `signoff/pending`).
- Release run 1 was not one uninterrupted make: a scheduling fault (two
  cluster routes beside two cluster sign-offs) let the out-of-memory killer
  stop a route, and the end of a session cut two ECO stages. Each cut stage
  ran again from its beginning in the same folder; see
  [release-1](runs/release-1.rst). Uninterrupted, it would take about five
  hours at `make -j2`: the sum of the base cluster's stages and sign-off in
  this run, nearly four hours of it from the detailed route on.
- The cluster's VSS drop was closed at the third attempt
  ([cluster-grid-3](runs/cluster-grid-3.rst)): 1.9713% in the base and 1.8531%
  in the final revision against 2.25%. It is computed at the register files'
  own 4.97 mW, above the requirements' figures, so it is an upper bound.
- Each cluster spends two to three hours in its ECO chain: the ECO (47 to 70
  minutes; on the base its router stopped on DRT-1231 and ran a second whole
  pass), the route repair (about 40 minutes when the ECO's router leaves
  violations; 536 on the base), the slew round, and the closing round (about
  40 minutes when it has something to repair). The ECO's estimates for the
  nets it changes can read a path a few picoseconds better than the extraction
  after routing; the closing round repairs what that leaves.
- The tree builder can leave a register on a leaf net whose buffer stands far
  away (79 um in the final cluster). The closing round moves such a clock pin
  to a nearer leaf net; the tree stage itself has not been changed.
- `make handoff` has built the views of all four levels from release run 1's
  databases; each manifest names a sign-off run of that make that says PASS.
  Sign-off extracts with one set of RC rules, so the SPEF files of the three
  corners are identical.
- Twice, make computed other names for the clusters' closing-round stamps than
  the ones it had built (the same wrong name for the base cluster, in two
  checkouts), and the hand-off targets stopped on the missing stamps without
  writing anything; run again a few minutes later, they computed the built
  names. The cause was not found: twenty dry runs during a sign-off gave the
  right name, no file of the clone changed meanwhile, and leaving out any one
  hashed file does not give the wrong name
  ([cluster-close-1](runs/cluster-close-1.rst),
  [release-1](runs/release-1.rst)). The flow's hash functions stop make on an
  empty shell result. Every stamp now has the list of its hashed inputs beside
  it, and a stage that reruns or a hand-off that misses its stamp prints the
  inputs that differ from the newest stamp of that stage
  (`flow/scripts/stamp_inputs.py`), so a next occurrence will name its cause.
  While that was built, one `make -n signoff` on a frozen copy computed
  another cluster synthesis name in the recursive make of the own checks than
  in the top-level make, with no file changed; it did not recur in about 70
  reruns.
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
- On the mended RTL, eight mutants survive the lane's benches and four the
  cluster's (two of them new: the mend's write-register term in lane 1, which
  the lane's density bench catches, and a store-queue gate enable that only
  changes power), and the final revision's add `cluster-final` 4, which
  changes `cmp_data` only while `cmp_valid` is low; each is listed with its
  reason in `signoff/pending`.
- The senders of the lane's store bus and of the shared load bus act on the
  receiver's registered ready in the same cycle, an exception to the rule that
  every lane pin is registered on both sides (see the interface's lane
  partition section).
- The RTL assertions are off until a reset has been seen, so they do not check
  the first cycles of a run from a random state.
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
(`make reset-x`), which must also fail on an RTL copy that loses a reset, and
the register-file duty test: `make duty` runs the testbench's workload with a
probe at every register file and lane write-register gate and checks the
gated clock edges against the specification's duty table, `make duty-fault`
shows it failing on a read gate opened a cycle late, and `make duty-reads`
checks on four other bench runs that each bank is read exactly when an
operand lies in it. `make density` runs the lane's density-time bench, which
holds every gap between operations' transfers and done beats to the
density-time and chaining rules, and `make density-fault` shows it failing on
the RTL before the mend. `make duty-mutants` (outside CI, about 25 minutes) shows
these tests failing on each of the gating's power-only mutant survivors.
For the final revision it builds the patched copy (`make final-tree`) and runs
the design and bench checks at both levels (`make function-final`) and the
four-state reset simulation of its RTL (`make reset-x-final`), the duty
test (`make duty-final`) and the density bench (`make density-final`). A clean run
with an empty HOME took 23 minutes on this machine before the final
revision's checks were added (commit 66334d9), and 28 minutes with them
while other runs shared the machine (commit b67acb0). With the duty tests,
a clean run of commit 48a4a96 took 47 minutes beside two cluster ECO routes,
one of commit b3a3997 41 minutes beside two cluster routes, and one of
commit e14605e, with the density tests, 75 minutes beside a cluster ECO, a
cluster route and a lane sign-off, and one of commit e3dbfee 77 minutes at a
low priority beside two cluster routes and sign-offs.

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
