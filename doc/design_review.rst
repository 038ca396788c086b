Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who worked concrete cases through it. A second reading of the plan and the
requirements added the cases S1 to S4. The changes after the first full pass
(the smaller outline, the M7 reservation in the layout, the drop analysis's
macro power and the final revision in the frozen outline) had a review of their
own, whose findings are P1 to P7. Each row gives the failing case, its
severity, what the design does about it, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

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
       the 3% is shared as 0.75% lane and 2.25% cluster.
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
