Density time 1: a lost issue cycle after a dense group 6
========================================================

Independent masked operations under a lane mask whose group 6 is dense and
whose group 7 is sparse took one cycle more than their density time, in both
revisions: 10 cycles an operation for 9 under lane mask 0x1F111111, 13 for 12
under 0x3F3F3F3F, and the same cycle lost in chains under such masks. Values
were right; only time was lost. This record covers the cause, the mend on
commit 77b216f, the tests that hold it, and the layouts of all four levels
built again from an empty build folder on this machine, which had been
replaced, so every stage ran from the committed files.

Cause
-----

``op_ready`` rises only when the issue stage will be free two cycles later.
The look-ahead knew three ways for that to happen: the current operation
ends now, its group 6 goes now and group 7 is certain to go next, or the
second read of a bank conflict's group 7 goes now. A dense group 6 sets the
scanner's busy count to 3, so group 7 waits one cycle, and no case covered a
last group that waits. The next operation's transfer then waited for group 7's
own issue cycle, and its group 0 issued a cycle late::

    cycle n     group 6 (nibble F) issues, busy count 3, next_single false
    cycle n+1   group 7 waits on the busy count; no look-ahead case applies
    cycle n+2   group 7 issues (go && last_step), op_ready computed
    cycle n+3   nothing issues
    cycle n+4   the next operation's group 0 issues

The same gap followed any group 7 that waited on something the look-ahead
could already see, such as a pending group whose last write sits in a write
register.

Fix
---

A fourth case, ``next_waiting``, takes group 7 of a single-read operation that
waits now when its checks will hold in the next cycle. No step goes in that
cycle, so the busy count only counts down and the store and load buffers only
drain, and a pending bit counts as clear when its last write is in a write
register now. The scanner look-ahead and the store and load room of the
offered operation count that step as they count the others. The lane's
assertions (``a_op_ready_issue``, ``a_scanner_lookahead`` and the first-write
bound) hold in every bench. The final revision's patch applies unchanged, with
offsets.

Tests
-----

``make density`` runs a bench of its own on the lane alone
(``tests/density``). It sends sixteen independent operations under each mask,
for ADD, FMA and CMPEQ, and chains under two masks, computes each expected
spacing from the density-time and chaining rules, and checks every gap between
transfers and between done beats, and the results against a model.
``make density-fault`` runs it on a copy of the RTL with the mend taken out
(``tests/faults/lost_wait_lookahead.patch``) and requires it to fail.

============== ====== ============== ===============
Lane mask      Rule   Mended RTL     Before the mend
============== ====== ============== ===============
0x1F111111     9      9              10
0x07111111     9      9              10
0x3F111111     9      9              10
0x1F011111     9      9              10
0x1FF11111     10     10             11
0x3F3F3F3F     12     12             13
0x111111F1     9      9              9
0xFF111111     10     10             10
0x11111111     8      8              8
0xFFFFFFFF     16     16             16
0x00000000     8      8              8
chain 3F3F3F3F 12     12             13
chain 11111111 10     10             10
============== ====== ============== ===============

Cycles an operation, equal for ADD, FMA and CMPEQ and for transfers and done
beats; the final revision's RTL gives the mended column too. Three more cases
put an independent operation R behind an operation Q whose group 7 waits on
the dense group 7 of its producer P (lane mask 0xF1111111), through Q's first
source, its second source or its destination. The rule gives transfer gaps of
10, 9, 8 and 8 cycles for P, Q, R and S in turn; the mended RTL gives them, and
a copy without the look-ahead's write-register term gives 10 from Q to R. The
bench has 38 cases, and the RTL before the mend fails 22 of them.

Mutants
-------

The mutants check draws from each expression's text, so the new case entered
the lane's draw. With the cluster testbench alone the lane's control mutants
fell to 13 of 20 caught (65%, against 70%), and the lane's sign-off failed::

    FAIL  mutants      1 of 2 items passed, 243 s
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Three survivors were weaknesses of the tests, not of the design:

- 104, the new look-ahead term held at 0, only restores the lost cycle, which
  the cluster testbench does not time;
- 103, the reset of v23's pending bits inverted, leaves v23 never pending; no
  test chained through an odd-bank register;
- 99, an ``offered_ok`` term, only breaks the 12-cycle bound.

The lane's unit bench now runs the chain through the odd bank as well, and it
and the density bench are the lane's own benches in its sign-off
configuration (``[[extra_bench]]``, ports only, since the mutants run puts the
lane's netlist in their place). They catch all three, and the lane passes
with 16 of 20; the final lane passes with 15 of 20 by the cluster testbench
alone. The tool counts such benches only outside a release, so the lane's
release bar is open (``lane-release-mutants`` in ``signoff/pending``).

At the cluster, the draw now holds the new term's write-register part in
lane 1 (``cluster-survivor-97``, final revision 99). The density bench did
not catch that mutant on a copy of the RTL at first, because no case made
group 7 wait on a pending group. The three waiting cases above were added for
it, and they fail on a lane copy without that term; the cluster testbench,
which is locked, still does not time it, so it stays a listed survivor.

Layout and sign-off
-------------------

The machine had been replaced, so ``make -j4 signoff SIGNOFF_ARGS=--record``
started on commit 77b216f from an empty build folder at 14:57 (times are of
December 26, UTC), with the pinned thread counts: 8 for a lane's back end and
7 for a cluster's.

=========== ==================================================================
Time        Event
=========== ==================================================================
15:50       Both lanes to their views (synthesis to ECO in about 55 minutes
            each, side by side); their sign-offs start beside the clusters'
            tree and global-route stages.
16:17       ``SIGNOFF PASS lane: 29 passed``.
16:31       ``SIGNOFF FAIL lane-final``: 28 passed, ``routing`` failed on one
            Corner Spacing on M3 (net3555 and u_store/net2977 at 57.087
            143.076 um). The router had ended with 0 violations and the
            timing ECO had nothing to repair.
16:33       The final cluster's detailed route, on the failing lane's views,
            is stopped by its process id; the base cluster's route goes on.
16:55       The final lane's ECO stage, with a route repair of those two nets
            (commit e14605e), routes them again with 0 violations and writes
            new views.
17:21       ``SIGNOFF PASS lane-final: 29 passed``.
17:27       The base cluster's route ends; its ECO chain starts, beside the
            lane's sign-off again (on the committed benches, the same figures)
            and the final cluster's tree and global route on the new views
            (no overflow, 455,129 um).
=========== ==================================================================

============================= ================ ================ ============
Figure                        Lane, before     Lane, mended     Final lane,
                              (release 1.1)                     mended
============================= ================ ================ ============
Setup at SS                   +6.9 ps          +37.3 ps         +16.9 ps
Hold at FF                    +10.8 ps         +4.9 ps          +10.0 ps
Static drop                   0.2486%          0.258%           0.262%
Own workload power            22.74 mW         22.60 mW         23.65 mW
Utilization, plan's metric    44.16%           43.92%           47.15%
SLVT share                    --               26.3%            26.6%
============================= ================ ================ ============

The mended lane's worst hold path runs from ``scan_in[1]`` into a slot's scan
input, at +4.9 ps; the next is +11.2 ps, inside the lane. The lane keeps 8 ps
for flat timing at the top on its internal paths, and this input is judged
again by the cluster's flat timing with the top's scan driver in place.

The base cluster was laid out on the mended lane's views: global route
without overflow (407,429 um), detailed route with 0 violations (345,421 um,
about 70 minutes). Its ECO read setup +2.1 ps at SS and hold +0.1 ps at FF
before repair, repaired 99 slew misses, and routed 142 nets again with 0
violations; by its own estimate of the changed nets setup is +25.3 ps and hold
still +0.1 ps at FF, a path that the repair did not take. The slew round then
routed 8 nets again, with 0 violations after six optimization iterations.
On that extracted layout the closing round read setup at SS far worse than the
ECO's estimate::

    eco_close before: setup -46.71 ps, hold 18.83 ps (slow)
    eco_close before: setup 131.59 ps, hold 0.39 ps (fast)
    eco_close after repair (changed nets estimated): setup 10.01 ps, hold 18.83 ps (slow)

Four register-file read clocks at the top stay at 63.5 to 64.2 ps of slew at
SS on their own gates' nets, which the round leaves as they are (sign-off's
limit is 60 ps at TT). The round resized 11 hold buffers and routed 11 nets
again, and its detailed route stopped::

    [ERROR DRT-1231] Pin u_seq/g_entry\[0\].entry\[32\]$_DFF_P_/SE does not have access point

That pin's net had not been touched. The ECO meets the same stop and routes
again without the wires of that pin's net; the closing round now does the
same (commit 55e91ea), and its second run went on past the stop::

    eco_close: routing again without the wires of net6265, for u_seq/g_entry\[0\].entry\[32\]$_DFF_P_/SE

Its detailed route had 168 violations left after the second optimization
iteration when the session ended, so the closing round, the base cluster's
sign-off and its own checks are still to run. The stages before it are saved
under their names in the build folder.

The final cluster's placement was kept; its tree, global route (no overflow,
455,129 um) and detailed route (0 violations, 385,151 um) ran again on the
repaired final lane's views, beside the base cluster's ECO chain at the
lowest priority. Its ECO chain and sign-off are still to run.

Second build: sign-off of the clusters and a new closing round
--------------------------------------------------------------

The build folder of the first build was gone, so ``make -j3 signoff
SIGNOFF_ARGS=--record`` started again on commit 86fbc33 from an empty folder
at 21:36 on December 26 (times below are UTC, into December 27). Every stage
came out as in the first build, and both lanes signed off with the same
figures (``record`` not applicable: no figure changed).

=========== ==================================================================
Time        Event
=========== ==================================================================
22:27       ``SIGNOFF PASS lane: 29 passed``.
22:50       ``SIGNOFF PASS lane-final: 29 passed``.
23:23       The base cluster's detailed route ends (55 minutes, 0
            violations); 23:39 the final cluster's (58 minutes).
23:58       The base cluster's ECO ends: the same figures as in the first
            build (setup +2.1 ps SS and hold +0.1 ps FF before repair, 99
            slew misses, 142 nets routed again with 0 violations), this time
            without a DRT-1231 stop.
00:16       The final cluster's ECO ends: setup -16.6 ps SS and hold -1.7 ps
            FF before repair, +40.6 ps and +8.0 ps by its estimate after it,
            462 nets routed again with 0 violations.
01:09       The base cluster's closing round ends as in the first build (8
            cells upsized, one pin swap, the same DRT-1231 stop and second
            route, 0 violations at the third optimization iteration); its
            sign-off starts. 01:31 the final cluster's (two pin swaps, no net
            routed again by the round itself).
01:34       Both cluster sign-offs fail on ``slack``, the base's on
            ``electrical`` too (below). The make is stopped by its process
            group id, before the rest of either sign-off and the own checks
            had ended.
=========== ==================================================================

The first sign-offs of both clusters on the mended RTL::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 69 pins over; worst u_load/_2886_/B 0.3652 ns (at most 0.32), u_load/_2891_/B 0.3651 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.043445 ns (at least 0), ld_valid to u_load/in_data[80]$_DFFE_PP_/D; 39 of 10977 endpoints miss, by 1.175 ns in all
            fail hold/func/FF: -0.005557 ns (at least 0), scan_in[16] to u_load/gen_valid_group[2].bits[11]$_SDFF_PN0_/SI; 1 of 10969 endpoints miss, by 0.005557 ns in all

    (cluster-final)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.000187 ns (at least 0), u_cmp/fold_issue$_SDFF_PN0_/QN to u_cmp/u_add/s1_shift[1]$_SDFF_PN1_/D; 1 of 12211 endpoints miss, by 0.000187 ns in all

Cause, base cluster. The failing setup paths run from the ``ld_valid`` port
through five hold buffers and an AND gate into the enable of the load
buffer's 128-bit input register: one net of 127 loads (``u_load/net10274``),
whose far pins are the slew misses. The ECO's slew repair had put two BUFx24
in series ahead of it, which leaves the net's own wire as it was. A probe of
the flow's extraction, one corner loaded, read the path at -5.9 ps after the
ECO, -24.2 ps after the slew round and -31.7 ps after the closing round, whose
estimate had read +10.0 ps after it upsized the path's hold buffers. The
round itself reads the slew round's result with both corners loaded, at
-46.7 ps. Sign-off's extraction reads the net slower again: 182 ps from the
last BUFx24 through the AO21 at the far end, against 147 ps in the flow, and
0.365 ns of slew at the far pins against 0.26 to 0.30 ns. The hold miss is a
scan input of the load buffer that the round read at +0.4 ps at FF.

Cause, final cluster. The endpoint that failed by 0.38 ps on the third grid
before the closing round existed (``u_cmp/u_add/s1_shift[1]``), now from
``u_cmp/fold_issue``: the round read -3.4 ps, swapped two pins, which by its
estimate gave +15.5 ps, and sign-off read -0.19 ps.

Fix (commit e3dbfee). The closing round now

- splits the loads of any net with more than 32 loads on a path under the
  setup margin: loads sorted by x into equal groups of at most 32, each
  behind a new BUFx12f at the group's centre;
- repairs setup by sizing and pin swaps to 25 ps instead of 10, for the 16
  to 53 ps that sign-off read worse than the round's estimates;
- repairs hold where it is under the ECO's 8 ps margin, not only where it
  misses;
- routes again every net whose pins changed. Pin swaps had been left to the
  router, which found the old wires shorted to the swapped pins and routed
  them again (183 violations at the final cluster's first iteration).

A first version that set a fanout limit on the design for repair_design
stopped openroad with signal 11 and was not used. The new round ran from the
saved slew-round results of both clusters::

    eco_close: u_load/net10274 has 127 loads on a path under 25 ps, split into 4 groups
    eco_close after 4 split buffers (their nets estimated): setup 28.17 ps, hold 18.83 ps (slow)
    eco_close after repair (changed nets estimated): setup 28.17 ps, hold 8.24 ps (fast)

    (cluster-final)
    eco_close: u_store/net5968 has 33 loads on a path under 25 ps, split into 2 groups
    eco_close: u_store/net5967 has 41 loads on a path under 25 ps, split into 2 groups
    eco_close after repair (changed nets estimated): setup 29.22 ps, hold 29.32 ps (slow)
    eco_close after repair (changed nets estimated): setup 252.48 ps, hold 8.00 ps (fast)

The base round added 8 hold buffers, the final's 39, with one resize and one
pin swap.

Both new rounds routed with 0 violations (the base's route again stopped once
on DRT-1231 at the same pin and ran a second time without that net's wires),
and at 02:21 both sign-offs and both revisions' own checks started side by
side:

======================= =============================== ===============================
Figure                  Base cluster                    Final cluster
======================= =============================== ===============================
``signoff``             ``SIGNOFF PASS cluster: 30      ``SIGNOFF PASS cluster-final: 30
                        passed``                        passed`` (``frozen`` included)
Setup at SS             +27.0 ps                        +3.8 ps (``u_cmp/fold_issue`` to
                                                        ``u_cmp/u_add/s1_shift[1]``)
Hold at FF              +0.45 ps (``scan_in[17]`` to    +2.9 ps (``scan_in[17]`` to
                        ``u_store/in_data[0][90]``)     ``u_mask/g_lane[1].pending[61]``)
Static drop             VDD 1.58%, VSS 1.43%            VDD 1.62%, VSS 1.46%
Sign-off power          179.59 mW                       185.14 mW
Own workload power      101.59 mW (at most 134.5)       107.14 mW (at most 138.8)
Wire length             345,320 um                      384,990 um
Flat timing             setup +27.0 ps, hold +0.4 ps,   setup +2.0 ps, hold +2.9 ps,
                        skew 84.0 ps at SS              skew 82.8 ps at SS
Scan                    20 chains, 22,214 flops         20 chains, 24,535 flops
SLVT share, top         12.3%                           10.9%
======================= =============================== ===============================

The own checks ended at status 0 on both revisions (``reset-x``, ``duty``,
``duty-fault``, ``duty-reads``, ``lane-report``, ``scan-shift``,
``flat-timing`` and ``layout-checks``, and their ``-final`` counterparts with
``frame_check``). Flat timing finds no negative slack in any mode or corner of
either revision, so the mended lane's +4.9 ps ``scan_in[1]`` hold path holds
with the top's scan driver in place.

``make duty-mutants`` on commit 86fbc33 (the mended RTL) caught all six of its
mutants, with the findings that it requires, so the gating's power-only
survivors of the lane's sign-off are answered on the mended RTL too.

The CI dry run of commit 86fbc33 on a clean clone, with an empty HOME and the
lowest priority beside these runs, ended without an error line in 99 minutes
(its exit status was not captured).

What was not done
-----------------

- Release 1.1's release run has not been made on the mended RTL; the four
  levels are signed off step by step in one build folder.
- The lane's release bar for mutants is open: at a release only the cluster
  testbench counts, and it catches 13 of the lane's 20 control mutants.
- The clusters' hold at FF is thin (+0.45 and +2.9 ps), on a top scan input
  that the flow reads better than sign-off.
- The cluster's mutant 97 (the new term's write-register part in lane 1) and
  103 (a store-queue gate enable during reset) survive the cluster testbench
  and are listed in ``signoff/pending``.
