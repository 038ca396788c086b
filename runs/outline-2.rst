Outline 2: the lane at 44%, the cluster's M7 reservation
========================================================

Full run 2 routed the lane at 41.47% by the plan's metric on its
83.16 x 162 um outline, with the four register files in the north half and
empty rows in the south corners. The second outline sizes the lane for 44%
from that run's cell area (4,903 um2 beside 1,124 um2 of macros), which gives
a core of 78.84 x 155.52 um and an outline of 81 x 157.68 um (12,772 um2,
against the 12,800 um2 goal). The cluster keeps its strip, west column and
5.02 um channels around four such lanes, at 383.94 x 191.97 um (73,705 um2,
against 74,500). The derivation is in the specification's floorplan section.

What changed
------------

* Pins: ``flow/scripts/pin_outline.py`` moved every pin of both tables along
  its edge in proportion to the edge's length, onto the next free track of its
  layer. A comparison of the tables before and after found every edge's order
  unchanged (403 lane pins on the north edge; 258 north and 272 west at the
  cluster).
* Lane macros: both banks now stand at mid-height (y 44.59 to 112.90 um), each
  between the staging logic that reads it and the slots whose crossbar writes
  it.
* Lane grid: the M5 pairs are spread between the banks' halos. The first try
  put every pair 0.06 um west of where it was meant to go, because pdngen
  measures the offset to the centre of the pair's first strap, and the VSS
  strap beside the west bank fell into its halo and was dropped (long VSS
  straps from 16.708 um only). With the offset corrected the log reads::

    lane_pdn: M5 pairs at 5.238 um pitch, the first beside the west bank at 11.530 um, 11 pitches between the banks

* Cluster grid: the M9 pitch is derived from the die's width (5.999 um), and
  the top's M5 straps stand under the M9 straps. The first try failed in
  pdngen (``PDN-0113 Cannot find shapes to connect to on M6``) because the
  edit had lost the core's M6 straps; then ``PDN-0175``, since pdngen wants a
  strap pair within half the pitch (the pair now stands 2.999 um apart). The
  unchanged script of full run 2 also failed on this outline, with
  ``PDN-0179 Unable to repair all channels``.
* M7: ``flow/scripts/m7_reserve.tcl`` reserves bands midway between the M9
  straps, ``flow/scripts/cluster_abstract.tcl`` writes the abstract with them
  free, and the global router's M7 adjustment is 0.25 like the other layers.

Results
-------

============================== ==================================================
Figure                         Value
============================== ==================================================
Lane placement                 5,722 um2 of cells with the macros (ORFS's 47%),
                               41.3% by the plan's metric
Lane setup at placement        +82.1 ps, ideal clocks, SS (first placement, before
                               the strap correction; not reported again)
Lane global route              0 overflow, 266,442 um
Cluster M7 reservation         121 bands of 17 tracks, 2,057 of 5,999 tracks
                               (34.3%), 5 midpoints left out
Cluster lane stacks            12,209 stacks in 3,103 crossings
Bump feed points               192 a net, 12 under every pad (16 pads a net)
============================== ==================================================

The floorplan check reads on the cluster's floorplan::

  check_floorplan: 2057 of 5999 M7 tracks reserved (34.3%) in 121 bands
  check_floorplan: pass

and on the bad case, which draws a VDD strap through the first band::

  FAIL VDD has an M7 shape at 11.456 to 12.512 um in a reserved band

The abstract check passes on the floorplan's abstract (``check_abstract: pass,
121 reserved M7 bands free and the rest of M7 obstructed``) and fails on the
flow's own abstract, which obstructs all of M7.

Lane routed and signed off
--------------------------

The lane ran through the tree, routing, the ECO and sign-off in this session
(the flow files of commit 40e79dc). Detailed routing ended with 0 violations,
and the ECO found nothing to repair (``eco before: setup 23.8 ps, hold
34.8 ps (slow)``, ``hold 10.3 ps (fast)``). The final checks read::

  utilization: 44.00% (39122 cells, 4900.2 um2 over core 12261.2 um2 less macros 1123.6 um2)
  check_floorplan: pass
  vt_mix: LVT 27597, SLVT 9638 (25.9%), RVT 0
  pins_from_table: pass, 403 pins stand as doc/pins_lane.rst gives them

``signoff run signoff/lane.toml`` gave ``SIGNOFF FAIL lane: 29 passed;
failed: record``, because the figures moved from those recorded for full
run 2; every other check passed, the ``die_area_um2`` goal among them. The run
was repeated with ``--record`` to renew ``runs/signoff.csv``.

=========================== ================ ================
Figure                      Full run 2       Outline 2
=========================== ================ ================
Die area (um2)              13,472           12,772
Utilization, plan's metric  41.47%           44.00%
Setup, SS                   +19.5 ps         +23.8 ps
Hold, FF                    +8.0 ps          +10.3 ps
Clock skew, SS              24.2 ps          24.3 ps
Clock slew                  16.9 ps          17.2 ps
Port skew, SS               9.0 ps           10.7 ps
Drop VDD / VSS              0.256% / 0.297%  0.251% / 0.293%
Power                       51.0 mW          35.0 mW
SLVT share                  25.9%            25.9%
=========================== ================ ================

The power fell because the drop analysis no longer adds the limits' 4 mW to
each register file's own 4.97 mW: the four macros now carry 20.0 mW.

Cluster placed and routed globally
----------------------------------

The cluster was placed on the new floorplan with the lane's early views and
taken through its tree and global route with the lane's final views. Placement
read +91.7 ps of setup with ideal clocks (``u_seq`` stream index to stream
index, against +92.4 ps on the first outline). Global route ended with no
overflow on any layer, 411,198 um of wire against 416,557 um on the first
outline, and +30.8 ps after its repair. M7 carries 649 of its 283,585
resources (0.23%), so the reservation cost the cluster's own routing almost
nothing. The strip's centre is at 80 to 100% of its capacity, as on the first
outline, and nowhere over it (``runs/cluster_congestion.png``).

Not done
--------

The cluster was not routed in detailed routing or signed off on the new
outline, so its drop on the new mesh, the slew fix in the ECO and the routed
M7 check are still to be measured. The final revision's trial synthesis,
which decides whether this outline also holds its logic under 48%, had not
finished.
