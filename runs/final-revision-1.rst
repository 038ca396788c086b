Final revision 1: reductions laid out in the base's frame
=========================================================

The final revision (SUM and FSUM) was built for the first time by make: the
patches under ``eco/final`` are applied to a copy in ``build/final``, and the
floorplans of ``lane-final`` and ``cluster-final`` copy the outline, pins,
macro places and grid from the base's floorplan databases
(``flow/scripts/frame_from_base.tcl``). ``frame_check.tcl`` compares every
row, pin, macro, via, supply shape, obstruction and blockage with the base's
and passed at both levels; it fails on a copy with one pin moved by a track
and one strap missing. Written out as DEF, the copied floorplans equal the
base's byte for byte.

Synthesis and the cluster's size
--------------------------------

========================= ============ ============ ===========================
Level                     Base         Final        Note
========================= ============ ============ ===========================
Lane, synthesized cells   37,616       40,094       sign-off's count
Lane, standard-cell area  4,525 um2    4,826 um2    +6.6%, as the trial gave
Top, synthesized cells    31,496       36,275       two lane sums a lane
Top, synthesized cells    31,496       35,127       one lane sum a lane
========================= ============ ============ ===========================

With two lane sums for each lane the top came to 36,275 cells, over the
36,000 that sign-off's size check allows (1.5 times the locked 24,000); the
trial synthesis had counted 33,177. The completion module grew by 2,319 cells
and the sum adder added 2,328. The top now keeps one lane sum a lane, and the
sequencer holds a lane's next reduction until the last has sent both
completion words, which the interface specification states; back-to-back
reductions no longer overlap, and nothing else changes. The count fell to
35,127. The cluster bench passed on the changed RTL (16 of 16 items), and so
did the top unit test (22 of 22).

Lane
----

The lane was laid out twice, on the first RTL patch and again after the
package changed; the netlists and layouts gave the same figures.

============================== ==================================================
Figure                         Value
============================== ==================================================
Placement (ideal clocks)       +60.0 ps, in the slots' FMA as in the base
Tree                           2,724 hold buffers, setup skew 82.9 ps
Global route                   284,847 um, 0 overflow
Detailed route                 0 violations; the ECO found nothing to repair
Utilization, plan's metric     47.12% (5,248.5 um2), at most 48%
SLVT share                     26.2%
Sign-off                       ``SIGNOFF PASS lane-final: 29 passed`` with
                               ``--record``, after a first run whose only failure
                               was ``record`` (no row yet): setup +24.7 ps SS,
                               hold +8.7 ps FF, 36.0 mW, frozen pins, order and
                               outline pass
============================== ==================================================

``make lane-final-layout-checks`` passed: floorplan rules, Vt mix, pins,
utilization (47.12% within 38 to 48%) and ``frame_check`` on the routed
database, with its failing case. The final lane's abstract equals the base's
pin by pin; only the order of the VDD and VSS pins differs, because the copy
creates VDD first, so the comparison (``lef_equal.py``) takes pins in any
order and fails on one moved shape.

.. image:: lane_final_revision_routed.png

Coverage and mutants
--------------------

At the lane (sign-off's full run above) the survivors 17, 90, 98, 105 and 109
are the base's 16, 90, 97, 102 and 106 under new numbers, none in the
reduction logic. At the cluster the runs were made on the RTL with two lane
sums a lane (99.43% lines, 99.34% branches, mutants 28/30 and 19/20). Its
survivors are 19, the base's CMPLTU decode, and two new ones listed in
``signoff/pending``: 4 changes ``cmp_data`` only while ``cmp_valid`` is low,
which the interface leaves undefined, and 108 inverts the reset term of one
store-queue clock gate's enable, which the bench's probe did not catch. Two
more survivors of the first draw (the leading-zero count, and the fold's
saturation sampled per operation number) were killed by new checks in the
``corners`` and ``masks,reduce_int`` runs. On the RTL with one lane sum the
cluster's coverage passed again and the mutants gave 28/30 and 19/20 with the
same three survivors.

Cluster
-------

Placed with the final lanes, the top's worst path ran from the fold counter
through the adder's operand select into its first stage (+25.5 ps, ideal
clocks). After the tree and repair at global route it stood at +30.1 ps, with
no overflow and 452,469 um of wire. The detailed route finished clean in
62 min at 12 threads (0 violations, 382,349 um). The run was stopped in its
final-report stage to free the machine for the base cluster's sign-off, so the
cluster-final ECO, route repair, slew round and sign-off are for the next run.

.. image:: cluster_final_revision_place.png
