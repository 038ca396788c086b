Release run 1 (in progress)
===========================

The release run for 1.0 is ``make -j2 signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit a4f233b beside the working checkout. It has an empty
HOME and its build folder is a link to an empty folder under ``/var/cache``.
It started at 05:40 and takes longer than one session, because each cluster
spends two to three hours in its ECO chain. Stages are named by the content of
their inputs, so the next session resumes it in the same folder. A stage cut
by the end of a session starts again from its beginning. The commits after
a4f233b change no stage's name (``make -n`` on the step-by-step build folder
runs only checks).

Done so far
-----------

====================== ======== ============================================================
Part                   Ended    Result
====================== ======== ============================================================
Lane, to its views     06:29    every stage's name equal to the step-by-step build's
``signoff`` lane       06:47    ``SIGNOFF PASS lane: 29 passed`` (``record`` not applicable:
                                no figure changed)
Final lane, to views   06:37    names equal to the step-by-step build's
``signoff`` lane-final 07:02    ``SIGNOFF PASS lane-final: 29 passed`` (as above)
Cluster                07:07    placed and globally routed in both revisions, detailed
                                route running
====================== ======== ============================================================

At 07:17, three minutes after the two cluster previews of the release bars
started, the kernel's out-of-memory killer stopped the base cluster's
detailed route after 34 minutes (16.4 GB resident). The final cluster's route
was running beside it, and the previews (below) took about 6 GB each. Two
cluster routes and two cluster sign-offs do not fit in the machine's 47 GB.
The make stopped after the final cluster's route, and was started again in
the same folder at 08:23, once the previews were stopped; the base cluster's
route ran again from its start. This was a fault of how the runs were
scheduled, not of the design or the flow: at most one cluster sign-off may
run beside two cluster routes.

Both lanes' sign-off figures equal those of the step-by-step builds to the
last digit, except the RTL simulation's run time: 154 figures each, for
example setup +23.8 ps and hold +10.3 ps for the base lane, and +24.7 ps and
+8.7 ps for the final lane. The layouts repeat exactly at the pinned thread
counts.

Release bars on the step-by-step databases
------------------------------------------

While the run went on, ``signoff run --release`` ran on the step-by-step
databases with outputs of their own:

======================== ===========================================================
Level                    Verdict
======================== ===========================================================
``lane``                 ``SIGNOFF PASS lane: 30 passed``
``lane-final``           ``SIGNOFF PASS lane-final: 30 passed``
``cluster``              stopped at 08:23 with 26 checks passed and none failed;
                         ``drc`` and ``mutants`` had not run
``cluster-final``        as for ``cluster``: 26 passed, ``drc`` and ``mutants`` not run
======================== ===========================================================

The project's own pending rows (mutant survivors, keyed by the project's
names) do not hold a release open. The two cluster previews ran at two jobs
each and were stopped (by their process ids) to give the release run their
memory; they are not a result of the release bars at the cluster.

Still to do
-----------

- The clusters' detailed route, ECO chain and sign-off, and the own checks of
  both revisions (``signoff-own``, ``signoff-own-final``), in this run.
- ``signoff run --release`` at the four levels on this run's databases.
- ``make handoff`` from this run's databases, and this record completed.
