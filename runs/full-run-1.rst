Full run 1: ``make signoff`` from a clean checkout
==================================================

The build folder was gone, so the whole sign-off was run as one command on a
fresh clone of commit e87b44e (flow inputs of lane final 4 and cluster final 3,
with the ``signoff`` target split so that its parts overlap), into an empty
build folder::

  make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10 SIGNOFF_LANE_JOBS=3

It ended with exit status 0 after 2 h 28 min (03:15 to 05:44 UTC), each part
reporting its own status::

  signoff: lane exit status 0
  signoff: cluster exit status 0
  signoff: own exit status 0

``signoff`` gives status 0 to an OPEN verdict, whose open items are all listed
in ``signoff/pending``; the record below gives each verdict.

Timeline
--------

============================================ ===========================
Part                                         Finished (minutes from start)
============================================ ===========================
Lane synthesis to placement (4 threads)      7
Lane tree and early views                    8
Cluster synthesis to placement, beside the   16
lane's routing (4 threads)
Lane detailed route (8 threads)              29 (18.9 min of routing)
Lane ECO, GDS and final views                43
Lane sign-off (3 jobs), beside the cluster's 66
back end
Cluster tree and global route (12 threads)   48
Cluster detailed route                       90 (42.6 min)
Cluster ECO (176 cells, 351 nets) and GDS    124
Own checks, beside the cluster's sign-off    138
Cluster sign-off (10 jobs)                   149 (drc 24 min)
============================================ ===========================

Every stage repeated the runs before it. The global route, the detailed
router's violation counts (lane 9,805, 1,289, 948, 28, 2, 2, 7, 0; cluster
15,513, 2,252, 1,673, 27, 2, 2, 0), the ECO's 176 cells and 351 nets, the layout pictures (byte for byte
the ``lane_final.png``, ``cluster_final.png`` and ``cluster_worst_path.png``
committed before) and every figure that ``--record`` writes were the same:
``runs/signoff.csv`` came out unchanged against lane final 4 and cluster final
3.

Sign-off
--------

Lane: ``SIGNOFF OPEN lane (not signed off): 26 passed; open: ir``, the listed
drop::

  OPEN  ir           1 of 2 items passed, 898 s
        fail drop/VDD: 0.759 % (at most 0.75), 5.31 mV at clkbuf_macro_u_rf_odd_hi_u_macro (71.172, 119.07)

Cluster: ``SIGNOFF OPEN cluster (not signed off): 27 passed; open: ir,
levels``, the listed VSS drop and the lane's open verdict::

  OPEN  ir           1 of 2 items passed, 559 s
        fail drop/VSS: 2.8939 % (at most 2.25), 20.3 mV at u_store/u_rf_lo/u_macro (25.618, 119.952)
  OPEN  levels       0 of 1 items passed, 0 s
        fail vlc_lane: build/signoff/lane/report.json says OPEN

At both levels ``lock`` read ``N/A: there is no ../shared/lock``, because the
clone stood outside the project's work folder. The same limits files then
passed ``signoff run --only lock`` at both levels in the project's own
checkout (2 of 2 items each).

Own checks
----------

``make -k reset-x scan-shift flat-timing final-checks``, all passing:
``RESET X PASS`` (and the reset-dropping RTL copy fails); scan trace and shift
of the lane's 4 chains (4,331 flops) and the cluster's 20 chains (22,214
flops), and each broken copy fails; flat timing passes in both modes at all
three corners (setup +6.5 ps SS, hold +7.6 ps FF; clock skew across the
hierarchy 123.2 ps at SS over 22,204 registers, insertion 344 to 468 ps);
lane utilization 41.47%, SLVT 25.9%; cluster 22.71%, SLVT 12.6%; both
floorplans pass their rules.

The pin tables
--------------

The pin check written after this run (``flow/scripts/pin_check.tcl``) passed
the lane's final layout, and failed the cluster's on all 134 west pins: the
table's generator had divided integers, so a 69 nm pin from 0 to 69 nm stood
in the table centred at 34 nm, not 34.5. The generator was fixed and the
tables written again from this run's layouts: only those 134 centres changed,
by 0.5 nm, and both layouts then pass the check. No pin moved.

The cluster's VSS drop
----------------------

Sign-off's drop analysis of this run was solved again, one thread, from its own
generated scripts (``build/signoff/cluster/ir/VSS.tcl`` and ``VDD.tcl``), each
time with one input changed, to find what sets the drop at the west register
files:

============================================== ======== ======== ==========================================
Input changed                                  VSS      VDD      Worst at
============================================== ======== ======== ==========================================
None (as sign-off)                             2.894%   --       u_store/u_rf_lo/u_macro (25.6, 120.0)
Bumps 20 um further north                      2.964%   --       u_store/u_rf_hi/u_macro (25.6, 149.0)
Only the four register files draw current      2.824%   --       u_store/u_rf_lo/u_macro (25.6, 120.0)
Register files and lanes at the requirements'  1.242%   1.620%   VSS: clkbuf_macro_u_load_u_rf_lo_u_macro
macro power                                                      (12.6, 126.4); VDD: u_cmp/_7526_ (208.0, 194.1)
============================================== ======== ======== ==========================================

The register files alone make the drop, and moving the bumps only moves it to
another macro of the 70 um column. Their power in the analysis is the cause:
the script gives each 128x64 macro 8.97 mW and each 64x64 7.98 mW, because the
locked ``power.macro_mw`` (4.0 and 3.0 mW) is added to the 4.97 mW that the
kit's register-file Liberty gives at the workload. The requirements give 4 mW a
128x64 macro and 3 mW a 64x64 for the drop. Each lane's 51.0 mW likewise holds
36.0 mW for its four macros where the requirements give 16. With those
figures (4.0 and 3.0 mW for the top's macros, 51.0 - 36.0 + 16.0 = 30.9 mW a
lane) the same solve reads 1.24% (VSS) and 1.62% (VDD) against 2.25%. The
pending row now gives this reason; the figure that counts stays sign-off's.

The lane's drop
---------------

The lane's VDD miss (0.759% at ``clkbuf_macro_u_rf_odd_hi_u_macro``, 71.17 um)
lay at the end of a row beside the east bank. The grid's M5 shapes there::

  VSS M5 71.520 71.640   (full height)
  VDD M5 66.312 66.432   (full height; the nearest VDD strap)
  rows end at 71.712, the bank's 2 um halo at 71.720

The pair at 71.52 had lost its VDD strap (71.712 to 71.832), which crossed the
halo's edge, so the buffer drew over 5.4 um of M1/M2 rail. With the core's M5
pairs at an offset of 0.1 um instead of 0.3 (commit 5328021) the pairs beside
the banks stand at 71.32/71.512 (east) and 11.92/12.112 (west), both clear of
the halos. A trial lane on that grid (its own clone, three threads, so not the
figures of a full run) routed to 0 violations, its ECO found nothing to repair,
and ``signoff run --only ir`` read 0.256% (VDD, at u_rf_even_hi/u_macro) and
0.297% (VSS, at clkbuf_5_24__f_clk) against 0.75%; it failed only on the
pending row, which no longer had a miss under it, and the row went.
