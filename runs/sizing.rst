Lane sizing at the first synthesis
==================================

The lane was synthesized with the flow's own synthesis (``lane-synth``, ASAP7
LVT and SLVT, ``SYNTH_HIERARCHICAL``) at each value of ``SLOTS``, from the RTL
of commit 681c900, the other two values from a copy of the package with only
``SLOTS`` changed. Cells are counted on ``1_synth.odb`` as the sign-off's size
check counts them (buffers and ties aside), with the four macros.

========= ============ ========= ======= ============ =====================
``SLOTS`` Logic cells  Flops     Buffers All cells    Peak dense rate
========= ============ ========= ======= ============ =====================
1         23,883       3,689     2,939   26,829       4 elements a cycle
2         33,145       4,331     4,453   37,612       8 elements a cycle
3         42,206       4,971     5,862   48,088       12 elements a cycle
========= ============ ========= ======= ============ =====================

The plan asked for the value whose lane comes nearest 26,000 cells, which is
``SLOTS`` = 1. ``SLOTS`` stays 2. With one slot a lane retires one element
a cycle, so the cluster peaks at 4 elements a cycle, against the requirement
that a lane retires two a cycle and the goal of 7.6 for the dense workload.
Choosing it would cut the block's function to reach a cell count. A third slot
adds about 9,000 cells a lane that no goal needs.

Most of the excess is the two FP32 multiply-add slots, about 8,100 cells each
in ASAP7, where the plan's estimate assumed fewer. The lane at ``SLOTS`` = 2 is
27% over the planned 26,000, and this stays an open item. The top came to
28,842 logic cells (31,544 in all, the four lanes and four macros counted as
one cell each) against an estimate of about 12,000, of which the mask unit
(eight 128-bit registers, their pending bits and the per-lane multiplexers)
is about 10,000.

The lane's outline follows from these figures: 4,316 um2 of standard cells
besides the macros, 12% more for taps, repair and the clock tree, and 44%
utilization by the plan's metric give about 11,800 um2 of core beside the
1,124 um2 of macros, so the lane is 83.16 x 162 um in place of the planned
75 x 140 um.
