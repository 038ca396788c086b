Full run 2: the lane signed off; pins from the tables, the lane's new grid
==========================================================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10 SIGNOFF_LANE_JOBS=3``
ran on a fresh clone of commit bc9aead, beside the project's work folder (so
that ``lock`` applies), into an empty build folder, from 05:52 to 08:02 UTC
(2 h 10 min). Against full run 1 the flow now places every pin from the
specification's tables and the lane's core M5 pairs stand at an offset of
0.1 um. The make ended with status 2::

  signoff: lane exit status 0
  signoff: cluster exit status 1
  signoff: own exit status 0

Lane: SIGNOFF PASS
------------------

``SIGNOFF PASS lane: 28 passed; not applicable: antenna, rebuilt, levels,
goals, faults, record``. The lane is signed off.

================================ ==================== ====================
Figure                           Full run 1            Full run 2
================================ ==================== ====================
Setup slack, SS                  +24.3 ps             +19.5 ps
Hold slack, FF                   +9.0 ps              +8.0 ps
Clock skew, insertion (SS), slew 21.6, 206, 19.1 ps   24.2, 207, 16.9 ps
Port registers' skew, SS         8.2 ps               9.0 ps
Static drop VDD, VSS             0.759% (miss), --    0.256%, 0.297%
Detailed route                   9,805 to 0           9,903 to 0 (7 passes)
ECO                              3 cells, 10 nets     nothing to repair
Utilization, SLVT share          41.47%, 25.9%        41.47%, 25.9%
================================ ==================== ====================

The drop's worst points moved from the east bank's row ends to
u_rf_even_hi/u_macro (VDD, 1.79 mV) and clkbuf_5_24__f_clk (VSS, 2.08 mV).
Placement was the same as full run 1's (HPWL 157,987 um): the pins stand where
they stood, and the M5 shift changed only the grid.

Cluster: SIGNOFF FAIL on one slew
---------------------------------

``SIGNOFF FAIL cluster (not signed off): 28 passed; failed: electrical; open:
ir``. ``levels`` now passes, since the lane passes::

  FAIL  electrical   11 of 13 items passed, 100 s
        fail slew/func/SS: 1 pins over; worst place5705/Y 0.3212 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst place5705/Y 0.3212 ns (at most 0.32)
  OPEN  ir           1 of 2 items passed, 503 s
        fail drop/VSS: 2.894 % (at most 2.25), 20.3 mV at u_store/u_rf_lo/u_macro (25.618, 119.952)

The new lane views changed the cluster's tree and routing: 2,667 hold buffers
in the tree (2,684), 416,557 um of global route with no overflow (416,284),
15,186, 2,108, 1,607, 48, 5, 5, 0 router violations, and an ECO of 349 cells
and 695 nets (176 and 351). The ECO's repair_design took the slew misses from 5
to 1 and left place5705/Y 1.2 ps over; the cluster's ECO has no slew margin,
where the lane's has 10%. The miss stands in ``signoff/pending`` with that
fix; no further round was run in this session. The VSS drop is full run 1's to
the digit, with the cause given there.

================================ ==================== ====================
Figure                           Full run 1            Full run 2
================================ ==================== ====================
Setup slack, SS                  +6.5 ps              +18.3 ps
Hold slack, FF                   +7.6 ps              +6.9 ps
Clock skew, insertion, slew      78.9, 397, 40.7 ps   79.4, 398, 42.7 ps
Port registers' skew             48.8 ps              50.5 ps (at most 55.6)
Power (workload, TT)             246.1 mW             246.1 mW
Utilization, SLVT share          22.71%, 12.6%        22.78%, 12.5%
================================ ==================== ====================

Own checks
----------

All pass: reset-x; scan trace and shift of 4 lane chains and 20 cluster chains,
with the broken copies failing; flat timing in both modes at three corners
(setup +18.3 ps at SS, hold +6.9 ps at FF; clock skew across the hierarchy
135.9 ps at SS over 22,204 registers, insertion 334 to 470 ps); both
floorplans' rules; and the new pin check, which found every pin of both final
layouts where the tables put them (403 and 530 pins).

The pictures ``lane_final.png``, ``cluster_final.png`` and
``cluster_worst_path.png`` are this run's.
