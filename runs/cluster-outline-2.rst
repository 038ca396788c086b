Cluster on outline 2: detailed route, ECO rounds and sign-off
==============================================================

The cluster was routed in detail on the second outline from the global route
of :doc:`outline-2` (flow of commit 40e79dc, build of that session), and taken
through the timing ECO, a route repair and sign-off. Its lanes are the
outline-2 lane that signed off in that record.

Detailed route and the ECO
--------------------------

The detailed route finished clean in 49 min 29 s at 12 threads (0 violations,
peak 18 GB). The ECO then found 17 slew misses against the extracted
parasitics, upsized 21 load-bus drivers (BUFx3 to BUFx4), added four slew
buffers and 55 hold buffers, and routed 160 nets again. Its router did not
converge::

    [INFO DRT-0199]   Number of violations = 1751.
    [INFO DRT-0199]   Number of violations = 489.
    ... (64 optimization iterations, 489 from the fifth on)

The 489 violations (459 metal spacing, 18 cut spacing, 9 shorts, 3 end-of-line
keep-outs) lie on M1 and M2 between nets that the ECO routed again and wires
that the router kept, many of them the clock roots behind the gates
(``clknet_0_*``, double spacing). Routing the 208 nets named in the report
again from new guides (``flow/scripts/eco_route_fix.tcl``, a stage of its own
after the ECO) cleared them in one round of 23 min::

    eco_route_fix: round 1 routes 208 nets again
    [INFO DRT-0199]   Number of violations = 2002.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

.. image:: cluster_outline2_routed.png

Sign-off of the repaired layout
-------------------------------

``signoff run signoff/cluster.toml --record`` (commit 16ea8af's flow) gave
``SIGNOFF OPEN cluster (not signed off): 28 passed; open: ir, electrical``.
DRC, LVS, equivalence, gate simulation, frozen and the die-area goal passed.

=============================== ====================================================
Figure                          Value
=============================== ====================================================
Setup, SS                       +10.3 ps
Hold, FF                        +8.2 ps
Clock                           skew 82.6 ps, insertion 377.6 ps, slew 31.8 ps,
                                port skew 49.9 ps
Die area                        73,705 um2 (goal at most 74,500)
Wire                            347,615 um, of it 389 um on M7
Power at the workload           168.1 mW (the register files at their own 4.97 mW)
Static drop                     VDD 2.17%, VSS 2.2557% against 2.25%
                                (15.8 mV beside ``u_load/u_rf_lo``)
Slew                            place5651/Y 0.3399 ns and place5603/Y 0.3219 ns
                                against 0.32 ns at SS, in both modes
=============================== ====================================================

The project's own checks on this layout passed (``make cluster-layout-checks``): the
floorplan rules with 2,057 of 5,999 M7 tracks reserved, 12.8% SLVT, every pin
where the table puts it, the abstract with the 121 bands free (and the check
failing on the flow's abstract), and no M7 shape in a band among the 26,496 on
the GDS (the check failing on a planted wire).

The VSS drop went from 2.89% on the first outline (with the old macro power
added) to 2.26% with the derived M9 pitch and the M5 straps under it; it still
misses by 0.006 points at the west register files. That is the second of the
attempts on the item, which stays in ``signoff/pending``. More straps over the
west register-file column would be the third, and it needs the cluster laid
out again from its floorplan.

The two slew misses are load-bus drivers whose nets the route repair
lengthened after the ECO had sized them on estimated wires.

Slew round
----------

``flow/scripts/eco_slew.tcl`` now follows the route repair. It reads the
repaired layout with its own extraction, runs ``repair_design`` at twice the
ECO's slew margin (32 cells resized, 13 buffers, 26 nets), moves only those
cells and routes their 89 nets again. Its router converged
(2,079, 449, ..., 0 violations), so the route repair that follows it had
nothing to do. Sign-off's electrical check then passed (13 of 13 items, run
with ``--only electrical`` after the two pending rows were removed; the full
run below failed it only for those stale rows).

=============================== ====================================================
Figure                          After the slew round
=============================== ====================================================
Slew                            no pin over the limit, both modes
Setup, SS                       +11.5 ps
Hold, FF                        +8.2 ps
Static drop                     VSS 2.2554% against 2.25%
Flat timing                     setup +13.0 ps at SS, hold +8.2 ps at FF, every mode
                                and corner (``make flat-timing``)
Flat clock, SS                  106.4 ps skew over 22,204 registers, top mean
                                378.1 ps, lanes' mean 358.6 ps
Scan                            20 chains, 22,214 flops, longest 1,613, pass; the
                                broken copies fail (``make scan-shift``)
=============================== ====================================================

The full sign-off run on this layout (``--record``) gave ``SIGNOFF FAIL
cluster (not signed off): 28 passed; failed: electrical; open: ir``. Its
electrical items all passed; the check failed only because the two pending
slew rows no longer covered anything, and the rows were removed. Clock skew
was 82.7 ps at the top's registers, insertion 378.1 ps, port skew 50.0 ps, wire
347,327 um (378 um on M7). With the rows removed, a last full run (without
``--record``) gave ``SIGNOFF OPEN cluster (not signed off): 30 passed; open:
ir``, the VSS drop at 2.2554% being the one item left.
