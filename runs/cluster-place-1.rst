Cluster placement: detailed placement failure and the floorplan fix
===================================================================

The first cluster run (outline 381 x 194.4 um, a 25 um west column holding
the four register-file macros, channel blockages between the lanes) stopped
in detailed placement::

  [ERROR DPL-0036] Detailed placement failed.

The failing cells were 59 repair buffers ``u_store/u_rf_*/place*`` and one
``wire*`` buffer, lying in the middle of ``u_lane1`` (for example at 142, 98),
about 40 um from any row and past the legalizer's 27 um limit. Global
placement had stopped on divergence (GPL-0998 and GPL-0999) after its second
timing-driven repair pass, and returned to a snapshot at overflow 0.194, so
the buffers stayed where repair had dropped them. Their nets ran diagonally
from the store queue's gather logic in the strip (about x = 245) to the store
macros at the bottom of the west column. Area was not the cause: the strip
was 35% full and the column 22%. A larger displacement limit only exposed the
end caps and taps of the thin rows left inside the channels.

The fix was to the floorplan. The two macro pairs now hang from the strip in
two columns, pins facing east, each with its own channel of logic (12 and
13.8 um), so that every macro pin lies within about 70 um of the strip. The
row halo of 2.6 um covers the lane channels, which therefore hold no rows,
and the channel blockages are gone. The outline grew to 392.58 x 196.29 um
(2:1) with a strip of 32.13 um. Channels between lanes are 5.02 to 5.06 um.

======================== ===================== =====================
Figure                   Before                After
======================== ===================== =====================
Global placement         diverged, 0.194       converged, 0.0998
Detailed placement       DPL-0036              legal, largest move 14.2 um
WNS / TNS at SS          +14.2 ps (not legal)  +92.4 ps / 0
Utilization, plan metric --                    20.9%
SLVT share               --                    13.6%
======================== ===================== =====================

The worst path is the sequencer's mask-stream counter for lane 0
(``u_seq/g_lane[0].stream_index[1]`` to ``stream_index[2]``, 18 levels).
The strip's routing capacity (review finding R4), the macros' hold buffers and
the clock tree are not checked by this run. The figures rest on the lane's
timing view from its placed, not routed, database, and are estimates.
