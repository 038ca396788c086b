Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. A second reading of the plan and the
requirements added the cases S1 to S4. The changes after the first full pass
(the smaller outline, the M7 reservation in the layout, the drop analysis's
macro power and the final revision in the frozen outline) had a review of their
own, whose findings are P1 to P7. Release 1.1 gates the register files'
clocks, and the review of that plan found C1 to C5. Each row gives the failing
case, its severity, what the design does about it, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A group with no active element set a pending bit that no write
       clears, so a later reader of that register waited for ever.
     - serious
     - A pending bit is set only for a destination group with an active
       element, loads included.
     - ``masks`` (empty groups, then a consumer); ``random``; Murphi
       lane issue model.
   * - R2
     - Two writers of one register group shared one pending bit, so a
       reader saw the first writer's data while the second was pending.
     - serious
     - An operation whose destination group is pending waits at issue.
     - ``masks`` (merge under complementary masks, then a reader);
       ``loads`` (load behind an ALU write); Murphi lane issue model.
   * - R3
     - The op-port-to-write count started at a lane queue, so an op behind
       a dense op wrote long after the chaining timer expected.
     - serious
     - The lane has no queue and ``op_ready`` is raised only when the
       offered operation will issue in the next cycle (see S3).
     - Lane assertion on the 12-cycle bound; ``chain``.
   * - R4
     - The north strip had too few horizontal tracks for four load buses
       and the store bus.
     - serious
     - One shared load bus with a valid and a ready for each lane, control
       at the strip's centre, strip height taken from its track count.
     - Cluster global route with no overflow in the strip (run record).
   * - R5
     - A core reset alone left the APB side waiting or replaying a
       transfer, and a counter snapshot could be torn.
     - serious
     - The core-in-reset state is synchronized into ``pclk``, core-side
       accesses end with an error during a core reset, the image is sent
       again after either reset, and crossing data has no reset.
     - ``reset_core``, ``reset_apb``, ``reset_both``.
   * - R6
     - A synchronous reset did not reach clock-gated registers.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``reset_core`` (first ops, loads and credits after the reset); the
       four-state reset simulation.
   * - R7
     - An FP32 accumulate through a four-stage adder ran at a quarter rate,
       its result depended on stalls, and a reduction result did not fit
       one completion word.
     - serious (final revision)
     - Partial sums per slot equal to the adder depth, a fixed fold order,
       and a two-word completion, already defined in the completion format.
     - Final revision's bench.
   * - R8
     - Mask bits travelling with the op made a masked op wait for the
       whole compare that wrote its mask.
     - moderate
     - Mask bits stream to each lane a group at a time, and compare flags
       are forwarded into a waiting stream.
     - ``chain`` (compare, then a masked op, rate printed); Murphi lane
       issue model.
   * - R9
     - Chained sparse operations lose cycles because a row is never read in
       the cycle that writes it.
     - moderate
     - The specification states the rate: eight groups every ten cycles
       in each lane, 3.2 groups a cycle for the cluster.
     - ``chain`` (chained sparse rate printed against 3.2).
   * - R10
     - One feed point a bump gave more drop than the cluster's share.
     - moderate
     - Each bump pad is given to sign-off as several points on its straps;
       the 3% is shared as 0.75% lane and 2.25% cluster (0.5% and 2.5% from
       release 1.1, see C2).
     - ``signoff`` ir at both levels.
   * - R11
     - Sign-off's utilization counts macros and reads about six points
       above the plan's 44%.
     - moderate
     - None to the design. The project's own script measures the plan's
       metric and the documents give both figures.
     - Floorplan check script, seen to fail on a bad input.
   * - S1
     - ``done_`` carried no operation identity, so a load that finished
       after later operations was credited with their completion.
     - serious
     - Each operation carries a 4-bit number on ``op_tag`` and
       ``done_tag``; completion keeps results by number and lane and sends
       them in order; no operation is accepted while no number is free.
     - ``loads`` (load, then independent ops that finish first).
   * - S2
     - Two compares to one mask register shared its pending bits, so a
       masked op read the first compare's result.
     - serious
     - A compare's stream does not start in a lane while any pending bit of
       its destination is set for that lane, and every group sends a flag
       beat, empty ones included.
     - ``masks`` (two compares to one register, sparse, then a masked op).
   * - S3
     - A registered ``op_ready`` could not know that the op taken would
       issue, so a dependent op waited in the lane past the 12-cycle
       bound.
     - serious
     - The lane registers the offered op, checks its first group and
       raises ``op_ready`` only when issue is certain. The top's chaining
       timer is then unnecessary and is not built.
     - Lane assertion on the bound; ``chain``; ``loads``.
   * - S4
     - After a core reset alone the first ops could run with the default
       control settings while APB read back the programmed ones.
     - moderate
     - ``seq_ready`` stays low after a core reset until the control image
       has arrived, and the default image is used while the APB side is in
       reset.
     - ``reset_core`` (``CTRL.sat`` programmed, first ADD after the reset).

Changes after the first full pass
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The flow's abstract writer, and a single obstruction over the
       outline, block all of M7 in the cluster's abstract, so the chip
       could not route over the reserved tracks.
     - serious
     - The cluster's abstract (``flow/scripts/cluster_abstract.tcl``)
       obstructs M7 over the outline less a window around each reserved
       band.
     - ``check_abstract.py`` in CI on the floorplan's abstract, shown
       failing on the flow's own abstract; again on the final layout
       (``make layout-checks``).
   * - P2
     - The supply stacks through M7 sit on every M9 strap and on the
       strip's M5 pairs, which were not aligned with M9, so only about
       2,100 full-height M7 tracks were free against the 2,000 that a third
       needs, and a few wide bands could not exist.
     - serious
     - The top's M5 straps stand under the M9 straps of their net, and the
       reserved tracks form bands midway between neighbouring M9 straps,
       two in each M9 pitch, left out over the register files
       (``flow/scripts/m7_reserve.tcl``).
     - ``check_floorplan.tcl`` (share of reserved tracks, no supply shape in
       a band), shown failing on a VDD strap drawn through a band;
       ``check_m7.py`` on the final GDS, shown failing on a planted wire;
       cluster global route with no strip overflow.
   * - P3
     - The bump pitch is an eighth of the die's width but the M9 pitch was
       fixed at 6.134 um, so at 384 um only 6 of the 16 VSS pads still
       covered three VSS straps.
     - serious
     - The M9 pitch is derived from the die's width (an eighth of the bump
       pitch), and every bump column lies midway between a VSS strap and
       the VDD strap east of it.
     - ``signoff`` ir at the cluster on the new outline;
       ``bump_sources.tcl`` stops on a pad over none of its straps.
   * - P4
     - At a 78.84 um lane core the M5 pair nearest the east bank falls in
       its halo and is dropped, and the east rows end about 3.3 um of rail
       from a strap.
     - moderate
     - The lane's M5 pairs are spread evenly between the banks' halos, the
       first and last 0.09 um inside them (``flow/scripts/lane_pdn.tcl``).
     - ``signoff`` ir at the lane on the new outline.
   * - P5
     - With real M7 obstructions, the global router's M7 adjustment of 0.5
       counts the reservation twice.
     - moderate
     - M7 takes the same adjustment as the other layers (0.25).
     - Cluster global route record.
   * - P6
     - At 47.5% the final revision leaves about 50 um2 under 48%, about 1%
       of the base's cells, while its partial sums alone are about 256
       flops (about 92 um2).
     - moderate
     - The final revision's patch is synthesized on trial before the
       outline is fixed, and the outline serves 44% at base and at most
       48% in the final revision.
     - Utilization of both routed revisions by ``utilization.tcl``.
   * - P7
     - The cluster's size ceiling is 36,000 synthesized cells against
       28,842 now, and the final revision adds the shared adder and the
       two-word completion.
     - moderate
     - None to the plan. The final revision's trial synthesis reports the
       top's count.
     - ``signoff`` size at ``cluster-final``.

Register-file clock gating (release 1.1)
----------------------------------------

These findings are those of the section "Review of release 1.1 (register-file
clock gating)" in "Design review of the architecture plan". The cases were
worked with the kit's Liberty (1.345 pJ an edge, 25 fF clock pins, 227 ps
transition limit) and release 1.0's figures. The testbench stays locked as
released and no target is eased. The hierarchy's 3% drop is shared out again,
not raised. The covering runs of all four levels are made, step by step
(run record gating-1); release 1.1's release run is still to come.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A lane streaming sparse two-source operations, with sources in both
       banks, reads all four macros and writes one or two in every cycle.
       Gating alone then leaves five or six of its eight register-file clock
       pins running and saves 4.8 to 7.3 mW of 34.97 mW (14 to 21%), short
       of the lane's 20%. The cluster could still reach 20% from its idle
       store queue and load buffer while every lane misses.
     - serious
     - The enable duty of every register file in the workload is counted
       first, and the saving is derived for each level. Where the count
       shows it is needed, a read enables only the macro half that holds
       active elements, and the lane's registers are clock gated as well.
       The target holds at each level.
     - The duty table and power derivation in the specification's section
       on register-file clock gating; ``signoff`` power at ``lane``,
       ``cluster``, ``lane-final`` and ``cluster-final`` against 27.98,
       134.5, 28.78 and 138.8 mW of the workload's own power. The count
       showed a lane read 55% and written 16 to 23% of the run, which gives
       about 35% at the lane, so gating alone is enough. Lanes: 22.74 and
       23.67 mW. Clusters: 102.18 and 107.21 mW (run record gating-1,
       second run).
   * - C2
     - Once gated, a register file's own workload power falls below the
       4 mW (128x64) and 3 mW (64x64) of the requirements, and an idle
       store-queue macro is left at its 0.13 mW of leakage. The drop would
       then be judged at a load that the requirements do not allow.
     - serious
     - The project's sign-off configurations set ``[power] macro_mw`` to
       4.0 mW for each 128x64 and 3.0 mW for each 64x64 register file.
       Sign-off adds it to each instance's own power, so the drop is an
       upper bound, while the power target is judged on the workload's own
       power. The hierarchy's 3% is split again as 0.5% inside the lane and
       2.5% for the cluster.
     - ``signoff`` ir at all four levels with the added power; the run
       record's table of both power figures. Lanes: 0.2486% and 0.2724%
       against 0.5%. Clusters: 1.5823% and 1.6211% against 2.5%.
   * - C3
     - With the testbench locked, nothing shows that a gate's enable covers
       its macro's access. An enable that misses a load's write, or comes a
       cycle late, fails only if the workload happens to hit that cycle.
     - serious
     - Each register-file wrapper asserts that the macro's read and write
       enables imply their gate's enable in every cycle, reset and the first
       cycle after it included. A test of its own counts each macro's gated
       clock edges against the duty table.
     - ``a_read_clock`` and ``a_write_clock`` in ``vlc_rf128x64.sv`` and
       ``vlc_rf64x64.sv`` (``rtl/common``), in every bench run;
       ``tests/duty`` (``make duty``), which counts each macro's gated clock
       edges in the workload against the duty table, shown failing on a
       gate enable one cycle late; ``make duty-mutants``, which shows it
       and the bank-read check failing on the six power-only survivors.
   * - C4
     - An ICGx1 driving a register file's 25 fF clock pin gives about
       141 ps of delay and a 291 ps transition at SS, over the macro's
       227 ps limit, and its enable would have to arrive about 190 ps before
       the macro's edge.
     - moderate
     - Each register-file clock gate is an ICGx4, with about 49 ps of delay
       and a 77 ps transition into the 25 fF pin at SS. Its delay is
       budgeted within the lane's insertion delay.
     - ``signoff`` timing and electrical at the lane: both lanes pass
       (run record gating-1), with the macros' clock 3 to 10 ps earlier at FF
       than in release 1.0 (``make lane-macro-clocks``).
   * - C5
     - The final lane has about 98 um2 left under 48% (47.12%). Holding its
       540 write-side inputs with recirculating muxes costs about 71 um2, and
       every 15 ps that the macro's clock lands later at FF costs a hold
       buffer on each of the 512 data and mask inputs.
     - moderate
     - The write row, mask and data registers of each lane bank are held on
       a gated clock, one gate a bank, instead of recirculating muxes. The
       macro's clock at FF arrives no later than at release 1.0, and the
       final lane is placed on trial before its layout.
     - Lane-final utilization by ``utilization.tcl``, the own check (at
       most 48%), 47.33% after the trial placement at 44.38%; ``signoff``
       hold at ``lane`` and ``lane-final``, +10.8 and +10.3 ps.
