Lane placement, first full-size run
===================================

The lane was taken through synthesis, floorplan, scan replacement, power grid
and placement (``make lane-place``) on the RTL of commit 681c900, with the
constraints and flow of commit 4afd55c, at four threads. Timing is at SS with
ideal clocks, scan flops, 5% OCV and 30 ps uncertainty.

============================ ==========================
Figure                       Value
============================ ==========================
WNS / TNS, setup, SS         +62.1 ps / 0
Failing endpoints, FF hold   0
Cells placed                 35,759
Utilization, plan's metric   38.8% (4,585.5 um2 over 11,823 um2)
SLVT share                   28.4%
Scan                         4,253 flops, four chains of 1,082 to 1,083
============================ ==========================

The worst path runs from the mask buffer's read pointer (``u_mask``) through
the look-ahead that decides ``op_ready`` and the load descriptor write, 21
logic levels::

  Startpoint: u_mask/_730_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_load/descriptor[6][11]$_DFFE_PP_
   59.29   59.29 ^ u_mask/_730_/QN (SDFHx1_ASAP7_75t_L)
   69.53  128.81 ^ u_mask/place3052/Y (BUFx3_ASAP7_75t_L)
  ...
   24.76  275.53 v u_mask/_546_/Y (OA21x2_ASAP7_75t_SL)
  ...
   28.29  671.33 ^ _08675_/Y (AND2x2_ASAP7_75t_L)

The next ones are the slots' EX2 to EX3 paths (compression tree carry row to
the compound adder and leading-zero count, 24 levels, +73 ps in slot 0 and
+102 ps in slot 1). No path needed pipelining at this stage.

The floorplan check passed on the placed lane, and failed as it should on the
deliberately bad floorplan in ``tests/cases`` (a macro facing away from the
logic, rows in a keep-out, a pin on the south edge). At global placement 79
cells lie in the macros' keep-outs, which legalization removes, so the CI
check holds only the rows to the keep-outs at that stage.

Not checked here: clock tree, routing, hold after the tree, IR drop.
