Cluster grid, third attempt on the VSS drop
===========================================

The cluster on outline 2 signed off but for its VSS drop, 2.2554% against
2.25% (:doc:`cluster-outline-2`). The worst cells were the load register
files' hold and clock buffers at the west end of the channel between the two
register-file columns. That channel's rows (12.04 to 18.79 um) lay under one
VSS strap of the top's mesh, at 16.5 um, and one VDD strap, at 13.5 um, so
their rails ran 4.4 um to a VSS strap and 5.3 um to a VDD strap, where the
rest of the top's rows are at most 3 um from a strap of each net. The top's M5
straps stand under the M9 straps at the M9 pitch for the reserved M7 tracks,
so they can't be spread between the macros as in the lane. Along the row
beside ``u_load/u_rf_lo``, sign-off's voltages read 11.1 mV at the strap and
15.8 mV at the row's west end.

Register-file columns on the mesh
---------------------------------

Both columns now stand 1.08 um east of the core's edge, so that the channel's
rows are centred on the VSS strap (commit fa3dc73,
``flow/scripts/cluster_macros.tcl``, with the mesh's phase in
``flow/scripts/cluster_mesh.tcl``). The rows then end 3.4 um from the VSS
strap with a VDD strap 0.4 um inside each end, and the channel after the store
queue gives up the same 1.08 um (12.7 um). The floorplan log reads::

    cluster_macros: register-file columns 1.080 um east of the core's edge, channel
    centred on the VSS strap at 16.497 um, store channel 12.70 um
    m7_reserve: 121 bands of 17 tracks, 2057 of 5999 M7 tracks (34.3%), 5 midpoints left out

Both revisions' clusters were then laid out side by side at 7 threads each
(``make -j2 cluster-eco cluster-final-eco``). Both placed, routed globally
with no overflow and routed in detail with no violation. Sign-off's ``ir``
alone on each detailed-routed database before the ECO (a copy of each
configuration with ``[files]`` pointed at the flow's ``base/6_final``)
read:

============================ ======================= =====================
Figure                       Base                    Final revision
============================ ======================= =====================
Setup at placement, ideal    +83.1 ps                -5.5 ps (21 endpoints)
Setup at global route        +30.0 ps                +30.5 ps
Wire at global route         412,161 um              456,232 um
Detailed route               0 violations, 65 min    0 violations, 70 min
VDD drop                     1.4291%                 1.4719%
VSS drop                     1.9864%, 13.9 mV        **2.3679%**, 16.6 mV
                             at ``u_load/hold9200``  at ``clkbuf_leaf_0_clk``
============================ ======================= =====================

So the base passed at this stage and the final revision, whose top draws more
in the west column, failed at the channel's east end (19.3 um, 112.3 um).

Stacks lost under the M6 straps
-------------------------------

Along the VSS strap at 16.5 um the voltage rose from 3.8 mV at 88 um to
15.2 mV at 111 um in the final revision (12.0 mV in the base), and fell again
above it. The strap had no stack up to M8 between 92 um and 122 um. M8 runs at
6 um and the top's M6 straps ran at 5.4 um, so an M6 strap of the other net
lay under about one M8 strap in two, and pdngen dropped the M5 to M8 stack at
those crossings. Beside the register files, whose halos also cut the M6
straps, nothing else fed the strap there.

The M6 straps now run at M8's pitch, each pair in the gap between a VSS and a
VDD M8 strap (commit be5b505, ``flow/scripts/cluster_pdn.tcl``). Before the
layout was started again, the grid was rebuilt by the flow's grid scripts on
a copy of the final revision's routed database with its signal wires removed,
and solved with OpenROAD's ``analyze_power_grid`` at sign-off's instance powers
and feed points. This probe is outside the flow and only chose the change:

============================== ============ ==========
Grid on the final revision     VSS drop     VDD drop
============================== ============ ==========
M6 at 5.4 um (as routed)       2.368%       --
M6 at 6 um, in the M8 gaps     1.850%       1.471%
============================== ============ ==========

The first row equals sign-off's figure, and the stacks on the strap between
the columns went from 18 to 32.

Second layout
-------------

Both clusters were laid out again from the new floorplan, whose M7
reservation is unchanged.

============================ ======================= =====================
Figure                       Base                    Final revision
============================ ======================= =====================
Setup at placement, ideal    +76.8 ps                +14.2 ps
Setup at global route        +31.6 ps                +30.2 ps
Wire at global route         408,403 um              455,482 um
Overflow                     0                       0
Detailed route               0 violations, 71 min    0 violations, 73 min
Wire, routed                 344,912 um              384,464 um
VDD drop                     1.4283%                 1.4706%
VSS drop                     1.9713%, 13.8 mV        1.8534%, 13.0 mV
============================ ======================= =====================

The drops come from sign-off's ``ir`` alone on each detailed-routed database
before the ECO, as above. Both worst VSS points are now the load register
file's clock buffer at the channel's west end (13.66 um, 122.0 um), which
the rails feed from the strap 2.8 um east, and no longer a strap without
stacks. The ECO adds some 60 hold buffers and a few resized drivers, so the
sign-off figures should stay close to these.

.. image:: cluster_columns_congestion.png

The base's congestion map after global route (above) is the same as on
outline 2: the strip's centre at 80 to 100% of its capacity and nowhere over.

The final revision's ECO routed clean (its router went from 5,040 violations
to 0), so its route repair and slew round found nothing to do. Its sign-off
(``signoff run signoff/cluster-final.toml --record``, commit d1edc25's flow)
gave ``SIGNOFF FAIL cluster-final (not signed off): 26 passed; failed:
structure, frozen, slack, clocks``:

=============================== ====================================================
Figure                          Value
=============================== ====================================================
Static drop                     VDD pass, VSS 1.8531% (13.0 mV), pass
Setup, SS                       **-0.4 ps**, one of 12,203 endpoints
                                (``u_cmp/fold_step[0]`` to ``u_cmp/u_add/s1_shift[1]``)
Hold, FF                        +8.6 ps
Clock                           skew 73.1 ps, port skew 45.6 ps; **slew 73.8 ps**
                                at TT against 60 ps on ``u_load/load_data[50]/CLK``,
                                one of 5,511 pins
Die area                        73,705 um2 (goal passed)
Wire                            384,757 um, of it 1,373 um on M7
DRC, LVS, equivalence, gatesim  pass
Bench, coverage, mutants        pass (survivors 4 and 19)
=============================== ====================================================

``structure`` failed on the configuration: it allowed four ``cmp_data`` bits
as constant outputs, which they are not in this revision, since the sum word
of a reduction drives every bit. The entry is removed, and ``--only
design,structure`` then passed. ``frozen`` could not run, because the base
cluster's ECO database, which it compares against, was being rebuilt. The
setup miss and the clock slew pin need an ECO round on this database.

.. image:: cluster_grid3_routed.png

The base cluster routed in detail on the new grid, before the ECO.

Not done
--------

The base cluster's ECO ran into DRT-1231 again and routed twice; its route
repair was running when the session had to land, so the base has not been
signed off on this grid. The final revision's setup miss of 0.4 ps and its
one clock pin at 73.8 ps are open.
