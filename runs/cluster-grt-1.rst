Cluster global route 1
======================

The cluster of commit 9610cc5's RTL and flow (with the lane's abstract of
commit 2b9ec8d) was floorplanned and placed on the lane's views from its tree
stage, and taken through its tree and global route on the views from the
routed lane, with four threads up to placement and eight after it. The stages
were run through ORFS directly rather than through ``make``, because the
lane's stamps were stale after a change of the stamp formula; the inputs were
the committed files.

============================== ==============================================
Figure                         Value
============================== ==============================================
Setup, placed, SS              +73.3 ps, 0 failing (ideal clocks)
Utilization, plan's metric     20.9% placed
Lane pins with insertion       432 to 456 ps; top registers' mean 438 ps
Hold buffers after the tree    767, and 36 after global route
Setup after global route       +3.7 ps (flow's estimate, 51 endpoints repaired)
Global route overflow          0 on every layer
============================== ==============================================

The router's congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              647258        143243           22.13%             0 /  0 /  0
  M3              808278        158172           19.57%             0 /  0 /  0
  M4              623370        162257           26.03%             0 /  0 /  0
  M5              604952         50562            8.36%             0 /  0 /  0
  M6              397993         96270           24.19%             0 /  0 /  0
  M7              295044           271            0.09%             0 /  0 /  0
  Total          3376895        610775           18.09%             0 /  0 /  0

The congestion map (``cluster_congestion.png``, from
``flow/scripts/congestion_image.tcl``) shows the lanes as fully used, since
their abstract obstructs M1 to M6, and the north strip between the second and
the fourth lane at 80 to 100% of the capacity that the router keeps. So the
strip meets R4's bar of no overflow, with little to spare at its centre. The
detailed router found about 15,000 violations after its first pass, mostly
end-of-line keep-outs and shorts on M2 to M4 in that section, and was still
converging (1,849 violations in its third pass, 834 midway through its fourth) when this pass ended, so the
cluster has no detailed route yet. If it does not converge, the strip needs
more height or the lane buses fewer tracks at the centre.

Flat timing and scan on this database
-------------------------------------

The cluster after global route (parasitics estimated from placement, propagated
clocks) was timed flat with the four routed lanes (their extracted SPEF, one
``read_spef -path`` a copy) by ``flow/scripts/flat_timing.sh`` at SS and FF in
both modes::

  mode   corner    setup WNS   hold WNS  viol  unlinked  unannotated  unclocked  result
  func   slow            0.0        0.0     0         0          0/0          0  pass
  func   fast            0.0        0.0     0         0          0/0          0  pass
  shift  slow            0.0        0.0     0         0          0/0          0  pass
  shift  fast            0.0       -1.0     1         0          0/0          0  fail

The worst setup path is inside a lane (+11.3 ps at SS, as in the lane alone).
The one miss is hold at FF in ``shift`` from ``st_ready`` to the store queue's
register file (``u_store/u_rf_lo/u_macro/ren_in``, -1.0 ps): the port's minimum
input delay is 0 and the macro asks 50 ps of hold. It is an estimate before
detailed routing, and the flow's own repair read it as met.

Clock insertion delay and skew across the hierarchy (``clk``, ps)::

  corner  group  registers    min    mean    max   skew
  slow    top         4848  376.3   410.1  458.9   82.6
  slow    lanes      17356  379.3   401.6  440.8   61.4
  slow    all        22204  376.3   403.5  458.9   82.6
  fast    top         4848  239.1   262.6  304.3   65.3
  fast    lanes      17356  244.2   256.8  281.0   36.8
  fast    all        22204  239.1   258.0  304.3   65.3

So the lanes' registers sit 8.5 ps (SS) and 5.8 ps (FF) before the top's on
average, which is the balance that the trunk was built for. The scan check
(``make scan-cluster`` on this database and the routed lane) traced and
shifted all 20 chains, 22,214 flops, and failed as required on its broken
copies.

Detailed route and final stage
------------------------------

The detailed router converged late in the same run: 0 violations after 1 h 35 min
at eight threads, 353,770 um of signal wire and 403,927 vias, no antenna
violation; the final stage then wrote the database, SPEF and the merged GDS with
the lane's layout (``cluster_final.png``). On that database, with ORFS's SPEF and
the lanes by their views, ``report_paths.tcl`` reads::

  corner slow: wns -32.3 ps, tns -2413.4 ps, 134 failing endpoints
  corner fast: wns 0.0 ps, tns 0.0 ps, 0 failing endpoints
  -32.3     7      u_lane3/store_valid        u_store/in_data[3][24]$_DFFE_PP_/D

The failing paths run from the east lane's store bus to the store queue at the
west edge, about 300 um, so routing cost the 36 ps that the estimate after
global route did not show. The floorplan check passed, utilization by the plan's
metric is 22.3% and SLVT 13.1% of cells. Sign-off, flat timing on the extracted
parasitics and IR drop at the bumps were not run on this database before the
pass ended, and repair of these paths (an ECO on the routed database, or a
register stage at the store queue's input) is open.

Flat timing on the routed cluster, with ``flow/scripts/flat_timing.sh`` on both
levels' final netlists and SPEF (the lanes by ``read_spef -path``)::

  mode   corner    setup WNS   setup TNS  viol   hold WNS   hold TNS  viol  result
  func   slow          -14.3      -339.6    70        0.0        0.0     0  fail
  func   fast            0.0         0.0     0       -7.8     -444.9   209  fail
  shift  slow            0.0         0.0     0       -0.6       -0.6     1  fail
  shift  fast            0.0         0.0     0       -9.3     -789.3   291  fail

The setup misses are the east lane's store bus as above (-14.3 ps here, against
-32.3 ps with the lane by its view). The hold misses start at input ports
(``seq_op[17]`` to the sequencer queue, ``scan_in[17]``), whose minimum delay
counts from the mean clock arrival. In OpenSTA alone that mean also takes in
the lanes' registers and the register files' clock pins, so it is not the
reference that the flow and sign-off use at the top, and these port figures
are not yet comparable with sign-off's. Register-to-register hold passed.
