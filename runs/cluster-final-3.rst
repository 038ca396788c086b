Cluster final 3 and sign-off 3: the lanes' supply and the top's hold at the lanes
=================================================================================

The cluster was rebuilt by ``make cluster-eco`` from synthesis on the committed
files of commit e20a74d, on the lane of lane final 4 (unchanged, flow inputs of
50dfa0e). The back end now runs at twelve threads (``CLUSTER_BACK_CORES``).
Then ``signoff run signoff/cluster.toml --record`` (eleven jobs) and the
project's own checks ran on the ECO variant. Two changes went in, each from a
report of cluster sign-off 2.

Static drop at the lanes
------------------------

Sign-off 2 read 36.1 mV (VDD) and 37.2 mV (VSS) at the east lane. Its current
file showed why. The drop analysis feeds each lane strap at one node, the
middle of the strap, and the core's M8 stopped at the lanes, so the supply
reached that node only down M9 and through the nearest one or two stacks of
three V6, three V7 and two V8 cuts (8.6 ohm)::

  M6,261.5640,67.8570,M6,262.2330,67.8570,4.854e-03
  M6,262.2330,67.8570,M7,262.2330,67.7430,3.276e-03

The grid was rebuilt on the signed-off database and the drop read with
sign-off's own solver settings before committing a run (one thread, about
three minutes a net):

============================================= ======== ======== ===============
Grid                                          VDD      VSS      Worst at
============================================= ======== ======== ===============
Sign-off 2                                    5.15%    5.32%    east lane
Four stacks a crossing                        5.33%    5.11%    east lane
Lane M8 straps over the VDD M6 straps         1.98%    48.8%    lanes (no VSS stacks fit)
Lane M8 straps between the pairs, 4 stacks,   2.05%    3.29%    west register files
M9 2 um wide
The same, core M8 1.96 um wide                2.04%    2.90%    west register files
============================================= ======== ======== ===============

More cuts alone did not help, since the east and west lanes are held by the
M9 path. M8 straps right over the lanes' straps do not work either, because
each VSS strap lies 0.384 um from a VDD one, so the VSS straps got no stacks. The grid of the run has M8 straps of the lanes' own grid, 2 um wide,
midway between the lanes' M6 strap pairs (so 1 um from every stack pad), four
stacks 0.4 um apart in each crossing (``flow/scripts/lane_stacks.tcl``), M9 at
2 um and the core's M8 at 1.96 um. A KLayout run of the kit's deck on this
grid alone first found M9.S.5/6/8 at partial crossings on the lanes' edges and
M6.W.5 at a 193 nm crossing; with copies only where the crossing is wide
enough, only V7.M8.AUX.2 and M8.W.2 remained, classes that the signed-off
cluster also has. The first launch stopped at the floorplan, since the flow
sources hooks inside a procedure and the script used a global variable.

The west register files stay over the limit on VSS. They sit halfway between
two VSS bumps 98 um apart on the die's west edge, with a VDD bump beside
them. Probes on that grid with half of one layer's resistance read 2.00%
(M9), 2.78% (M8) and 2.73% (V5 to V7), so M9 carries the limit, and M9 is at
the deck's widest strap.

Hold at the lanes' outputs
--------------------------

Flat timing read ``u_lane2/flag_mreg[0]`` to ``u_mask/flag_mreg_q[6]`` at
-4.3 ps (FF) where sign-off's reading through the lane's view gave +8.2 ps. In
the flow's own mode only, ``constraints/cluster.sdc`` now cuts the lanes'
early delays by a further 10%, so the tree, global route and ECO repairs keep
about 15 ps more hold margin on paths from the lanes. Sign-off's modes do not
see the derate.

Flow
----

==================================== ==============================================
Stage                                Figures
==================================== ==============================================
Tree (margins: hold 14 ps)           2,684 hold buffers (2,476 in final 2); lanes'
                                     registers at 412 to 430 ps with their
                                     insertion, top registers' mean 424 ps
Global route                         0 overflow on every layer, 416,284 um; 109
                                     setup endpoints repaired, 9 hold buffers
Detailed route                       15,513, 2,252, 1,673, 27, 2, 2, 0 violations,
                                     1 h 26 min at twelve threads
ECO (``make cluster-eco``)           before: setup +13.6 ps at SS, hold -6.3 ps
                                     (derated), 7 slew misses; after: hold +8.0
                                     ps at FF (its estimate), 0 slew misses; 176
                                     cells, 351 nets routed again, 1,251, 502,
                                     509, 11, 2, 2, 0 violations in 49 min
==================================== ==============================================

The congestion map after the tree (``make cluster-congestion``,
``cluster_congestion.png``) again shows no overflow in the north strip (R4).
The layout after the ECO is ``cluster_final.png`` (the lanes' new M8 straps
show as grey bands) and the worst setup path ``cluster_worst_path.png``.

Sign-off
--------

``SIGNOFF FAIL cluster (not signed off): 28 passed; failed: ir; open:
levels``, in about 40 minutes at eleven jobs. The ir failure was the pending
row of drop/VDD, which now passes; with that row removed, ``signoff run
--only ir,levels`` reads ``SIGNOFF PARTIAL``, with ir and levels open::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 2387 s
        drop/VDD: 2.039 % (at most 2.25), 14.3 mV at u_lane3 (349.74, 81.357)
        fail drop/VSS: 2.8939 % (at most 2.25), 20.3 mV at u_store/u_rf_lo/u_macro (25.618, 119.952)

================================ =============================================
Figure                           Cluster sign-off 3 (commit e20a74d)
================================ =============================================
Setup slack, SS                  +6.5 ps, ``ld_valid`` to
                                 ``u_load/in_data[117]``
Hold slack, FF                   +7.6 ps
Clock skew, insertion, slew      78.9 ps, 397 ps (SS), 40.7 ps
Port skew, SS                    48.8 ps (at most 55.6)
Static drop                      VDD 2.04% (was 5.15%), VSS 2.89% (was 5.32%)
Power (workload, TT)             246.1 mW
================================ =============================================

Own checks
----------

- Flat timing (``make flat-timing``): passes in every mode and corner, setup
  +6.5 ps at SS (``ld_valid`` to ``u_load/in_data[117]``), hold +7.6 ps at FF
  (a scan path inside the mask unit). The lane-to-top hold miss of final 2 is
  gone.
- Clock across the hierarchy (same script, ``func``): at SS the top's
  registers 366.6 to 467.6 ps, mean 396.7; the lanes' 344.4 to 424.2, mean
  373.7; skew over all 123.2 ps (96.0 in final 2). The top's latest register
  is 17 ps later than in final 2; the cause was not traced.
- Scan (``make scan-cluster``): 20 chains, longest 1,613, trace and shift
  pass; the swapped-input copy and the chain ending on a synchronizer fail.
- Floorplan rules and utilization (``make cluster-final-checks``): pass,
  22.71% by the plan's metric; SLVT 12.6% of the top's cells.
- Pin tables (``make pin-tables``, now with four decimals): no pin of either
  level moved against the tables of final 2.
- Not run in this pass: the lane's sign-off (its inputs are those of lane
  final 4) and ``make signoff`` as one command.
