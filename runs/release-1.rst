Release run 1: release 1.0
==========================

The release run for 1.0 is ``make -j2 signoff SIGNOFF_ARGS=--record`` on a
clean clone of the repository beside the working checkout (so that ``lock``
applies), with an empty HOME and a build folder that is a link to an empty
folder under ``/var/cache``. It started from commit a4f233b and ended from
commit 4d1ee70, in the same folder, and it was followed by ``signoff run
--release`` at the four levels and ``make handoff`` on its databases.

The make ends with every part at exit status 0::

  signoff: lane exit status 0
  signoff: cluster exit status 0
  signoff: own exit status 0
  signoff: lane-final exit status 0
  signoff: cluster-final exit status 0
  signoff: own-final exit status 0

Course of the run
-----------------

The run took longer than one session, because each cluster spends two to
three hours in its ECO chain. Stages are named by the content of their inputs,
so a stopped make resumes in the same folder: a finished stage is kept, and a
stage cut mid-way starts again from its beginning.

=========== ==================================================================
Time (UTC)  Event
=========== ==================================================================
05:40       ``make -j2 signoff SIGNOFF_ARGS=--record`` of a4f233b starts in
            the empty folder (all times are of December 25).
06:29       Lane to its views; 06:37 the final lane. At 06:47 and 07:02 both
            lanes sign off (``SIGNOFF PASS``, 29 passed each).
07:07       Both clusters placed and globally routed; detailed routes running.
07:17       The out-of-memory killer stops the base cluster's detailed route
            (16.4 GB resident), beside the final cluster's route and two
            cluster sign-off previews of about 6 GB each (below). The make
            stops after the final cluster's route.
08:23       The previews are stopped by their process ids and the make is
            started again in the same folder; the base cluster's route runs
            again from its start (ended 09:22).
09:33       The final cluster through its ECO, route repair and slew round.
10:10       The session ends; the base cluster's ECO and the final cluster's
            closing round are cut and start again from their beginnings.
10:37       The clone is brought to commit 4d1ee70 (the commits after a4f233b
            change no stage's name: hashing guard, records and docs) and the
            same make command is started again in the same folder.
11:23       The final cluster's closing round ends: the same clock pin moved,
            the same 12 cells resized, 35 nets routed again, 0 violations.
11:28       to 11:48: both lanes' sign-offs run again, as make runs every
            sign-off part (PASS, 29 passed each, same figures).
11:56       The base cluster's ECO ends (79 minutes; its router again stopped
            on DRT-1231 and ran a second whole pass); 12:43 the route repair,
            12:44 the slew and closing rounds, with nothing to repair.
13:26       ``SIGNOFF PASS cluster: 30 passed``.
13:41       ``SIGNOFF PASS cluster-final: 30 passed``; the make ends, every
            part at status 0.
=========== ==================================================================

The out-of-memory stop was a fault of how the runs were scheduled, not of
the design or the flow: two cluster routes (16 to 18 GB each) and two cluster
sign-offs do not fit in the machine's 47 GB. A lane sign-off peaks at about
9 GB (its ``drc`` and routing tiles); one started beside the two clusters'
ECO routes at 10:38 left 5 GB free and was stopped by its process id before
any check failed, and run again once a route had ended.

Equal to the step-by-step builds
--------------------------------

Every stage of the four layouts has the name (content hash) of the stage in
the step-by-step build folder, and the routed DEF of both clusters is equal
byte for byte to the step-by-step build's. Every figure of the four sign-offs
equals the step-by-step runs' (154 figures at a lane and 162 at a cluster),
except the RTL simulation's run time. The own checks give the same figures
too: the flat timing summaries differ only in the paths and the run times.

====================== ===================================== ========================================
Level                  ``make signoff``                      Figures
====================== ===================================== ========================================
``lane``               ``SIGNOFF PASS lane: 29 passed``      setup +23.8 ps SS, hold +10.3 ps FF,
                                                             VSS 0.293%, die 12,772 um2
``cluster``            ``SIGNOFF PASS cluster: 30 passed``   setup +6.5 ps SS, hold +7.4 ps FF,
                                                             clock slew 22.9 ps TT, port skew 24.7 ps,
                                                             VSS 1.9713%, die 73,705 um2
``lane-final``         ``SIGNOFF PASS lane-final: 29         setup +24.7 ps, hold +8.7 ps, VSS 0.225%
                       passed``
``cluster-final``      ``SIGNOFF PASS cluster-final: 30      setup +10.4 ps, hold +8.6 ps, clock slew
                       passed``                              27.0 ps TT, port skew 46.0 ps,
                                                             VSS 1.8531%, ``frozen`` passed
====================== ===================================== ========================================

The lanes do not apply ``levels``, and ``record`` is not applicable where no
figure changed (``runs/signoff.csv`` is unchanged by the run).

Own checks (``signoff-own`` and ``signoff-own-final``), both at status 0:

- four-state reset simulation of both revisions: ``RESET X PASS``;
- scan: the base cluster's 20 chains of 22,214 flops (longest 1,613, 3,290
  shift cycles) and the final's of 24,535 (longest 1,819, 3,702) trace and
  shift; the lanes' 4 chains of 4,331 and 4,757 flops; the broken copies
  fail;
- flat timing across the hierarchy: no negative slack and nothing unlinked,
  unannotated or unclocked in any mode or corner, in both revisions;
- lane utilization 44.00% (bounds 43.5 to 44.5%) and 47.12% (at most 48%);
- floorplan rules, the M7 reservation on the routed GDS, the abstract's
  reserved tracks, ``frame_check`` of the final revision against the base,
  Vt mix and pins.

In this run the reset simulation, the scan trace and shift, the
utilization bounds, the M7 and abstract checks and ``frame_check`` were each
also seen to fail on their bad input (a lost reset, broken chains, bounds
that the lane misses, an M7 shape in a reserved track, an abstract that
blocks the tracks, a moved pin and a missing strap).

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 4`` on this run's databases,
each with its own output folder:

================== ========================================================
Level              Verdict
================== ========================================================
``lane``           ``SIGNOFF PASS lane: 30 passed``
``lane-final``     ``SIGNOFF PASS lane-final: 30 passed``
``cluster``        ``SIGNOFF PASS cluster: 31 passed``
``cluster-final``  ``SIGNOFF PASS cluster-final: 31 passed``
================== ========================================================

Their figures equal the make's runs' (again except the simulation's run
time), and none lists a check as not run. The project's own pending rows
(mutant survivors) do not hold a release open. The runs ended between 12:08
and 14:15.

Hand-off views
--------------

``make handoff`` built the views of the four levels from this run's
databases into ``build/handoff/{base,final}/{lane,cluster}``: GDS, netlist,
LEF abstract (the cluster's with the reserved M7 tracks free), Liberty models
at SS, TT and FF written one corner a session, SPEF at the three corners and
the SDC of each mode. Each manifest names the sign-off run of this make that
says PASS. The lanes' folders were built at 12:10 to 12:27 (``make -j2
handoff-base-lane handoff-final-lane``), the clusters' at 13:46 to 13:53
(``make -j2 handoff-base-cluster handoff-final-cluster``); together these are
the four parts of ``make handoff``.

Against the step-by-step build's folders, the Liberty models, abstracts,
netlists, band lists and SDC files are equal byte for byte. The SPEF files
differ only in their date line, and the GDS files only in their time stamps:
the same 5.5 to 12.9 million records in the same order once the library's and
structures' dates are left out (a short comparison of the records, run
beside the checkout and not committed).

The first attempt at the clusters' folders, at 13:41 as the make ended, stopped
at once: make computed ``ecoclose-65d06098…`` for the base cluster's closing
round and ``ecoclose-6d6027ed…`` for the final's, not the names it had built
(``b144b302…`` and ``2b3bd3c1…``), and the targets stopped on the missing
stamps without writing anything. Started again at 13:46, with nothing
changed, make computed the built names. ``65d06098…`` is the wrong name seen
once before, in another checkout (:doc:`cluster-close-1`), so the wrong input
is the same each time; it was not found. Twenty ``make -n`` runs at five
second intervals while a cluster sign-off ran gave the built name each time,
and no tracked or untracked file of the clone changed from 13:44 to 14:15,
through the base cluster's ``--release`` run's simulations, mutants and DRC
(``git status`` every two seconds). Leaving out any one of the files that
the flow hashes does not give ``65d06098…`` either. The hand-off refuses to run on a
stamp that does not exist, so the event costs a run, not a wrong view.

Earlier, on the step-by-step databases
--------------------------------------

While the run went on, ``signoff run --release`` ran on the step-by-step
databases: ``SIGNOFF PASS`` at both lanes (30 passed). Its cluster runs were
stopped at 08:23 with 26 checks passed and none failed, ``drc`` and
``mutants`` not yet run, to give the release run their memory; they are not a
result.
