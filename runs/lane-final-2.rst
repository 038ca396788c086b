Lane final 2: routed, GDS and a whole sign-off run
==================================================

The lane of commit 6788ada (RTL without the lane's ``scan_mode``, scan ports
buffered) was taken from synthesis to GDS with ``make lane-views`` at four
threads up to placement and eight after it, and signed off whole with
``signoff run signoff/lane.toml --record`` (figures in ``signoff.csv``). The
layout is in ``lane_final.png``.

====================================== ===============================================
Figure                                 Value
====================================== ===============================================
Setup slack, ``func``, SS / TT / FF    +11.3 / +285.9 / +376.5 ps
Hold slack, FF (both modes)            +1.5 ps (SS +20.9 ps)
Clock latency (mean), skew, slew       206 ps, 25.6 ps, 19.1 ps
Port skew                              11.7 ps
Cells (logic, synthesis)               33,141
Cells placed, area                     36,591, 4,793.7 um2
Utilization, plan's metric             41.0% (own script); sign-off's 46.1%
SLVT share                             26.7% (own script)
Hold buffers after the tree            2,051
Detailed route                         0 violations, 195,044 um of signal wire
Power (workload, TT)                   50.9 mW, 36.0 mW of it in the register files
Static drop                            VDD 0.99%, VSS 1.04% (limit 0.75%)
Scan shift                             4 chains of 1,082 to 1,083 flops, pass (``make scan-lane``)
====================================== ===============================================

Sign-off passed 26 checks, among them equivalence with the synthesized
netlist and with the RTL, gate-level simulation of every bench run, DRC, LVS
(metal traced to pins; the kit has no deck), routing, electrical rules, all
timing checks and coverage. It failed one, ``ir``::

  FAIL  ir  0 of 2 items passed
        fail drop/VDD: 0.98686 % (at most 0.75), 6.91 mV at u_rf_odd_lo/u_macro (77.9, 138.864)
        fail drop/VSS: 1.035 % (at most 0.75), 7.25 mV at u_rf_odd_lo/u_macro (77.9, 138.48)

The worst point is in the east bank's upper register file. Each register file
draws 4 mW, and its M4 supply pins reach the grid only where the 0.12 um M5
straps cross them, every 5.4 um. A macro grid of denser M5 straps over the
banks is the fix. It needs a new floorplan of the lane and so a new run of
both levels, which this pass did not have time for, and the miss stands in
``signoff/pending``.

The worst setup path starts at the issue stage's source select (``is_vs1``)
and ends at the load descriptor queue, 16 levels, +11.3 ps at SS. Hold at FF
is +1.5 ps, which leaves less than the 4 to 6 ps by which flat timing can read
a block's hold worse than the block alone.
