Closing round and sign-off of both clusters on the new grid
===========================================================

Both clusters had been laid out again on the third grid (register-file columns
on the mesh, M6 at M8's pitch, :doc:`cluster-grid-3`). The base cluster's ECO
chain was unfinished, and the final revision's cluster had failed sign-off on
one setup endpoint and one clock pin. This record covers the rest of both
ECO chains, a new closing round after the slew round, and the sign-off and
own checks of both. Builds were made step by step in the build folder of
session 8, with the flow of commit 1f85e14 (the closing round) on the
layouts of commit be5b505.

Base cluster
------------

The ECO found 11 slew violations and hold misses of -12.9 ps (SS) and -8.0 ps
(FF) on the extracted layout, and left setup at +4.9 ps, hold at +22.6 and
+8.1 ps (estimated). It changed 190 cells and routed 380 nets again; its
router stopped once on DRT-1231 (an SE pin in the store queue's block 7
without an access point) and ran a second whole pass without that net's
wires, 70 minutes in all. The route repair cleared the router's 536
violations in one round of 230 nets (43 minutes with the final report and
GDS), and the slew round and the closing round found nothing to repair.

Sign-off (``signoff run signoff/cluster.toml --record -j 8``) then failed
only on ``ir``, because the drop passed under the pending row
``cluster:ir:drop/VSS``, which sign-off asks to remove. The row was removed
(commit a4f233b) and the run repeated:

``SIGNOFF PASS cluster: 30 passed; not applicable: antenna, rebuilt, faults, record``

=============================== ====================================================
Figure                          Base cluster, after the ECO
=============================== ====================================================
Setup, SS                       +6.5 ps (``u_seq/dispatch_pointer[8]`` to
                                ``u_mask/g_register[6].g_slice[2].slice[27]``)
Hold, FF                        +7.4 ps
VSS drop                        1.9713%, 13.8 mV at
                                ``clkbuf_macro_u_load_u_rf_lo_u_macro``
VDD drop                        1.4283%, 10 mV at ``u_lane3``
Clock slew, TT                  22.9 ps, worst of 4,894 pins (limit 60)
Port skew, SS                   24.7 ps (limit 55.6)
Die area                        73,705 um2 (goal passed)
Wire                            344,750 um
Synthesized cells               28,789 (at most 36,000)
Power at the workload           168.2 mW, of it 159.8 mW in the register files
=============================== ====================================================

Own checks on this layout (``make -k scan-shift flat-timing layout-checks``)
all passed: 20 scan chains of 22,214 flops (longest 1,613) trace and shift,
and the broken copies fail; flat timing across the hierarchy has no negative
slack in any mode or corner (setup +6.5 ps SS, hold +7.4 ps FF; flat clock
skew at SS 128.2 ps over 22,204 registers, top mean 419.2 ps, lanes' mean
398.0 ps); the lane's utilization 44.00%; the cluster's floorplan rules, M7
reservation (2,057 of 5,999 tracks in 121 bands, no M7 shape of the GDS in
them among 27,469), the abstract check, Vt mix (SLVT 12.7% at the top, 25.9%
in the lane) and pins pass. ``make handoff-base-cluster`` built its views.

Final revision: the two misses
------------------------------

Its ECO had routed clean, and sign-off read (record of :doc:`cluster-grid-3`):

- setup -0.38 ps at SS from ``u_cmp/fold_step[0]`` to
  ``u_cmp/u_add/s1_shift[1]``, one of 12,203 endpoints. The ECO had repaired
  setup with its 40 ps margin and estimated +41.6 ps after the repair; on the
  extracted layout an OAI21x1 on the path (``u_cmp/_06024_``) took 126 ps
  behind a buffer that the ECO had added (``u_cmp/wire10054``, 12 loads);
- clock slew 73.8 ps at TT against 60 ps on ``u_load/load_data[50]/CLK``, one
  of 5,511 pins. The tree builder had put that flop on the leaf net
  ``clknet_leaf_22_clk_regs``, whose buffer and other six sinks stand 79 um
  away at the store queue; the flop has not moved since placement. The
  flow's own timing, at SS, read 80.1 ps there, and no other register's clock
  pin was above 51.8 ps.

The flow's timing of the same database read the same -0.38 ps, so the miss is
the ECO's estimate, not a difference between the flow and sign-off.

Closing round
-------------

A new stage after the slew round (``flow/scripts/eco_close.tcl``, stage
``ecoclose`` of both clusters, settings ``ECO_CLOSE_SETTINGS`` in
``flow/flow.mk``) reads the slew round's extracted result, which it keeps in
``slew/`` and starts from on every run:

- a register clock pin over 60 ps at SS (about 55 ps at TT, by the ratio of
  the two corners on that pin) moves to the nearest leaf net that the same
  gate or port drives through the same number of inversions, whose driver's
  arrival is within 10 ps of its own driver's and which then has at most 20
  sinks; a pin with no such net stops the stage;
- setup misses are repaired by sizing and pin swaps only (no new cells), to
  10 ps;
- hold is repaired if it then misses;
- only resized cells move, and only the changed nets are routed again. With
  nothing to repair the stage writes nothing and the slew round's result
  stands.

Edits made through the database outside the resizer leave the parasitic
estimator with invalid nets, and the resizer then stops with EST-0104; the
stage therefore estimates every net again, reads the extraction again and
estimates only the two changed clock nets over it.

On the final cluster the round moved ``u_load/load_data[50]`` to
``clknet_leaf_46_clk_regs`` (driver 38.4 um away, arrival +5.8 ps), resized
12 cells (3 up, 9 from LVT to SLVT, among them ``u_cmp/place5783`` to
BUFx10 and ``u_cmp/u_add/place5670`` to BUFx3) and swapped one cell's pins,
for +10.4 ps estimated. It routed 35 nets again; the router went from 496
violations in its first iteration to 0, so the route repair had nothing to
do. The round took 39 minutes and the final report and GDS 3 more. On the
extracted result the flow's timing has no setup path under 0.01 ps, and the
worst register clock pin is 51.8 ps at SS, a register file's read clock.

On the base cluster the round found nothing (setup +6.5 ps, no clock pin over
60 ps) in under a minute, so its signed-off layout is unchanged.

Final revision: sign-off
------------------------

``signoff run signoff/cluster-final.toml --record -j 8`` on the result:

``SIGNOFF PASS cluster-final: 30 passed; not applicable: antenna, rebuilt, faults, record``

=============================== ====================================================
Figure                          Final cluster, after the closing round
=============================== ====================================================
Setup, SS                       +10.4 ps (``u_lane3/store_valid`` to
                                ``u_store/in_data[3][66]``); the u_cmp path of the
                                miss is no longer the worst
Hold, FF                        +8.6 ps
Clock slew, TT                  27.0 ps, worst of 5,511 pins (limit 60)
Port skew, SS                   46.0 ps (limit 55.6)
VSS drop                        1.8531%, 13.0 mV at
                                ``clkbuf_macro_u_load_u_rf_lo_u_macro``
VDD drop                        1.4706%, 10.3 mV at ``u_lane3``
``frozen`` against the base     pins, pin order and outline: 0 changes
Die area                        73,705 um2 (goal passed)
Wire                            384,705 um, of it 1,377 um on M7
Synthesized cells               32,145 by sign-off's count (at most 36,000)
Power at the workload           173.5 mW, of it 163.8 mW in the register files
DRC, LVS, equivalence, gatesim  pass
Bench, coverage, mutants        pass: 99.43% lines, 99.34% branches, mutants 28 of
                                30 and 20 of 20 (survivors 4 and 19)
=============================== ====================================================

Own checks of the final revision (``make -k reset-x-final scan-shift-final
flat-timing-final final-layout-checks``) all passed: four-state reset; 20
chains of 24,535 flops at the cluster (longest 1,819) and 4 of 4,757 at the
lane trace and shift, and the broken copies fail; flat timing with no
negative slack in any mode or corner (setup +14.5 ps SS on the u_cmp path,
hold +8.6 ps FF; flat skew at SS 111.7 ps over 24,525 registers, top mean
422.3 ps, lanes' mean 398.4 ps); lane utilization 47.12% (at most 48%);
``frame_check`` against the base's floorplans at both levels; floorplan rules,
M7 (no shape in the reserved bands among 27,796), abstract, pins and Vt mix
(SLVT 10.8% at the top, 26.2% in the lane).

.. image:: cluster_final_signoff.png

The final revision's cluster as signed off (``flow/scripts/layout_image.tcl``
on its ECO database).

Run times
---------

=============================== ================== ==================
Stage                           Base               Final revision
=============================== ================== ==================
ECO                             70 min (DRT-1231,  47 min
                                routed twice)
Route repair, report, GDS       43 min             nothing to repair
Slew round                      nothing to repair  nothing to repair
Closing round, report, GDS      under 1 min        42 min
Sign-off, 8 jobs                26 min             36 min
=============================== ================== ==================

A stamp name that changed once
------------------------------

``make handoff-base-cluster``, started a minute after the base cluster's
second sign-off, stopped because the closing round's stamp
``ecoclose-65d06098...`` was missing; the stamp that the round had written
was ``ecoclose-b144b302...``. Started again a few minutes later, with no file
changed, make computed ``b144b302...`` and built the views. Every input of
that name is a committed file, so the cause was not found. A shell that fails
to start gives make an empty result, which would change such a name without
a message; ``flow_hash`` and ``flow_text_hash`` in ``flow/flow.mk`` now stop
make when the shell gives nothing (shown failing on an empty result with a
makefile that calls ``flow_checked`` on nothing). The stage names they give
are unchanged.
