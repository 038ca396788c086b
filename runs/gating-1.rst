Gating 1: register-file clock gates, step by step
=================================================

Release 1.1 gates the clocks of the twenty register files, which took 99.4 mW
of the base cluster's 168.16 mW at release 1.0's workload run. Each wrapper
puts an ``ICGx4`` in front of each clock pin, enabled exactly by the macro's
own read or write enable, and each lane bank's write row, mask and data
registers load on a gated clock only when the bank is written. These records
come from one build folder, stage by stage, on commits cb3e442 (RTL) and
6f98f81 (flow), in the session of December 25, and for the clusters' second
run on commit b3a3997 (flow), in the session of December 26.

Duty first
----------

Each register file's read and write enables were counted in the workload run
on release 1.0's RTL (a probe bound into each wrapper) before anything changed.
A lane macro is read in 55% of the run's 9,338 cycles and written in 16 to
23%; the load buffer's are used in 11% and the store queue's in 14%. The
final revision's run gives the same counts. The specification's duty table
holds every figure and derives the saving from them: gating alone takes a
lane to about 22.9 mW and the cluster to about 102.9 mW, well under the 20%
targets, so half-macro reads and more lane clock gates were not added.

Finding C1 holds inside the sparse window, where the duty test counts every
lane macro read in all 2,400 cycles and written in 375 to 900. Sign-off's power
averages over the whole run, which also loads the registers, runs the dense
window at one group every two cycles and idles in between.

Clock tree
----------

The first tree run put each gate where release 1.0 had the macro's own clock
buffer, on the net above the nearest leaf. The lane's tree came out one stage
deeper than release 1.0's, because the tree builder gives the two write-register
gates (``ICGx1``) a root branch of their own, and the macros then arrived 12 ps
later at FF than in release 1.0 (``make lane-macro-clocks``)::

    release 1.0       macros 143.4 to 146.5 ps at FF, registers' mean 133.0 ps
    first tree run    macros 156.1 to 157.8 ps at FF, registers' mean 145.0 ps

That would have cost hold buffers on the macros' data and mask inputs, so
the route was stopped and each gate is now fed one stage higher up
(``post_cts.tcl``)::

    base lane         macros 135.8 to 140.9 ps at FF, 264.4 to 271.3 ps at SS
    final lane        macros 137.7 to 140.9 ps at FF, 267.0 to 271.5 ps at SS
    release 1.0 final macros 143.5 to 146.7 ps at FF

Every macro's clock now arrives 3 to 10 ps earlier at FF than in release 1.0.
The registers' mean is 12 ps later at FF and 23 ps later at SS, one more
buffer stage at the root, which the lane's views carry to the cluster. In the
routed base lane two hold buffers drive a macro input (none in release 1.0),
and there are 2,433 hold buffers in all against 2,298.

Placement and the scanner
-------------------------

At placement (``make lane-report``, ideal clocks) neither lane has a failing
path at either corner. The worst setup path of the base lane is in the slot
FMA at +48.2 ps. ``gate_paths.tcl`` finds no timing path from the scanner's
665 registers to a gate enable, a read address or a read enable, in either
revision, and fails when the mask queue is named instead::

    gate enables, slow: worst slack 202.8 ps from is_vd[1] to u_rf_odd_hi/u_read_gate/ENA
    read addresses, slow: worst slack 165.8 ps from is_vd[1] to u_rf_even_hi/u_macro/raddr_in[5]
    read enables, slow: worst slack 210.4 ps from is_vd[1] to u_rf_odd_hi/u_macro/ren_in
    gate_paths: pass, no path from u_scanner to a gate enable or read address

The final lane's worst gate-enable slack is 186.7 ps. Placed by the plan's
metric, the base lane reads 41.24% and the final lane 44.38%, against 41.28%
and 44.24% at release 1.0, so the final lane was expected to route near 47.3%.

Lanes
-----

Detailed routes ended with no violation in 22 and 24 minutes. Both lanes
went through the ECO and their views and were signed off:

======================== ============== ============== ============== ==============
Figure                   lane 1.0       lane 1.1       final 1.0      final 1.1
======================== ============== ============== ============== ==============
Verdict                  PASS, 29       PASS, 29       PASS, 29       PASS, 29
Setup, SS                +23.8 ps       +6.9 ps        +24.7 ps       +21.9 ps
Hold, FF                 +10.3 ps       +10.8 ps       +8.7 ps        +10.3 ps
Static drop (limit)      0.2934% (0.75) 0.2486% (0.5)  0.2246% (0.75) 0.2724% (0.5)
Clock skew, slew         24.3, 17.2 ps  31.7, 22.5 ps  27.3, 19.4 ps  28.2, 25.2 ps
Sign-off ``power_mw``    34.97 mW       38.74 mW       35.98 mW       39.67 mW
Own workload power       34.97 mW       22.74 mW       35.98 mW       23.67 mW
Utilization, plan        44.00%         44.16%         47.12%         47.33%
======================== ============== ============== ============== ==============

The release 1.1 drop includes the 16 mW that the configurations add for the
four register files; the own workload power leaves them out. The base lane's
worst setup path runs within the slot FMA, from ``ex2_carry_row`` to
``ex3_magnitude_coarse``, and behind one more root buffer than before.

Power by component, from each run's per-instance report
(``flow/scripts/power_split.py``, mW):

=========================== ========== ========== ========== ==========
Component                   lane 1.0   lane 1.1   final 1.0  final 1.1
=========================== ========== ========== ========== ==========
Register-file clock pins    19.40      7.34       19.40      7.34
Other register-file power   0.62       0.62       0.62       0.62
Registers                   5.51       5.31       5.99       5.81
Clock tree and gates        4.04       3.98       4.44       4.37
Logic                       5.26       5.35       5.38       5.37
Leakage (cells)             0.14       0.14       0.15       0.15
Own workload power          34.97      22.74      35.98      23.67
=========================== ========== ========== ========== ==========

The register files' clock pins read 7.34 mW against the 7.31 mW that the
duty table gives. The registers save 0.2 mW from the write registers' gate.

Mutants
-------

Both lane sign-offs pass the mutation bars. Besides the survivors of release
1.0 (renumbered), six survivors change only when a register file or the write
registers are clocked, which the ports cannot show: mutants 0, 14, 15, 97,
103 and 107 of the base lane.

Clusters
--------

Both clusters were synthesized against the lanes' new views and placed. At
placement the base cluster's worst path is +80.7 ps in the sequencer. The
final cluster reads -78.7 ps at ideal clocks in the completion unit's adder
(``u_cmp/fold_step`` to ``u_cmp/u_add/s1_bypass_value``), where release 1.0's
placement read +14.2 ps; its inputs spread further, and the tree stage's repair
took it to +20.1 ps (release 1.0: +10.0 ps). The tree stage added 6 hold
buffers in the base cluster against 2,489 in release 1.0, and 999 in the final
cluster against 1,682, because the top's register files are now clocked one
stage earlier.

Global route left no overflow on any layer in either cluster (409,096 um and
456,107 um of wire), and the base cluster's detailed route ended with no
violation in 62 minutes.

Base cluster
~~~~~~~~~~~~

The ECO left 566 router violations, which the route repair cleared in one
round; the slew round had nothing to repair. The closing round stopped on the
first try: it found the four read clock pins of the top's register files at
63.8 to 65.0 ps at SS on their own ``ICGx4`` nets and could not move them to
another leaf. A register file's pin on its own gate is now left where it is
(commit bc3d906; the macro's limit is Liberty's 227 ps, which the electrical
check holds), and the round then had nothing to repair.

Sign-off of the base cluster fails on two items::

    FAIL  slack   setup/func/SS: -0.018062 ns, ld_valid to u_load/in_data[76]$_DFFE_PP_/D;
                  64 of 10977 endpoints miss, by 0.5709 ns in all
    FAIL  clocks  port_skew/func/SS/clk: 0.062617 ns (at most 0.05555),
                  u_load/head[0]$_SDFFE_PN0P_/CLK at 0.5712, mean 0.5086; 23 of 1087 port registers over
    SIGNOFF FAIL cluster (not signed off): 28 passed; failed: slack, clocks

Everything else passes, power and the drop included. The own flat timing
agrees (func slow setup -18.1 ps over 64 endpoints; every other mode and corner
passes), and scan (20 chains, 22,214 flops), the floorplan rules, the
abstract and the M7 check on the GDS pass.

The cause is in the top's tree, not in the gates. The top registers' mean
arrival at SS is 508.6 ps against 419.2 ps in release 1.0. The tree stage
put four delay buffers at the root (``delaybuf_33`` to ``delaybuf_36``, one in
release 1.0), the lanes' trunk was then tapped after them, so the lanes' pins
landed at 327 to 343 ps (216 to 233 ps in release 1.0), and the top's tree was
put one buffer later twice to meet them. The lanes' own insertion delay grew
only from 215.5 to 224.1 ps. The deeper top tree spreads the port registers
further from the mean (port skew 62.6 ps against 24.7 ps), and the input path
from ``ld_valid``, which carries four hold buffers, misses by 18 ps. The flow's
own estimate in the closing round read +17.6 ps at SS, so its port budgets do
not count from the same mean as sign-off's. The cause of the late tree, found
afterwards, is under "Clusters, second tree" below.

============================ ============== ==============
Figure                       cluster 1.0    cluster 1.1
============================ ============== ==============
Verdict                      PASS, 30       FAIL (slack, clocks), 28 passed
Setup, SS                    +6.5 ps        -18.1 ps
Hold, FF                     +7.4 ps        +7.8 ps
Static drop (limit)          1.9713% (2.25) 1.5823% (2.5)
Mean clock arrival, SS       419.2 ps       508.6 ps
Port skew, SS                24.7 ps        62.6 ps
Sign-off ``power_mw``        168.16 mW      180.45 mW
Own workload power           168.16 mW      102.45 mW
============================ ============== ==============

Power by component (mW; the lanes at their own runs' power less the added
16 mW each):

=========================== ========== ==========
Component                   cluster    cluster
                            1.0        1.1
=========================== ========== ==========
Register-file clock pins    19.37      2.39
Other register-file power   0.54       0.53
Lanes                       139.89     90.96
Registers                   3.35       3.35
Clock tree and gates        3.40       3.33
Logic                       1.53       1.79
Leakage (cells)             0.09       0.09
Own workload power          168.16     102.45
=========================== ========== ==========

The own workload power, 102.45 mW, is 39.1% under release 1.0 and under the
134.5 mW target, though the cluster is not signed off. The sign-off
figures of this failing run were not recorded in ``runs/signoff.csv``.

The cluster's mutation run passes its bars. Its survivor 16 holds
``u_lane3.write_enable_lo[0]`` at 1 on the macro's ``wen_in`` alone; with
the gate's enable unchanged, the macro still writes only on the edges that
the gate lets through, so the mutant behaves exactly as the design does.

Final cluster
~~~~~~~~~~~~~

The final cluster's ECO changed 1,116 cells and routed 2,246 nets again,
leaving 1,781 router violations, which the route repair cleared; the slew round
had nothing to repair. The closing round began at -12.1 ps of setup at SS by
the flow's estimate (hold +5.6 ps at FF), moved one register's clock pin off a
leaf 79 um away, left the four register-file read clocks on their gates (63.3
to 64.7 ps at SS) and repaired to +10.1 ps by its estimate. Its route of the
changed nets still had 463 violations when it was stopped by its process id
to land the session's work, so the final cluster has no routed database and no
sign-off at release 1.1. The base cluster's tree problem is expected there
too; the same fix should go into both before their routes are run again.

Clusters, second tree
---------------------

The first run's finding (the lanes' trunk tapped after the root's delay
buffers) was a consequence. Its cause is in the tree builder, which puts every
clock gate on a tree of its own for macros, clustered by fours within 315 um.
The top's 57 register clock gates (store queue, sequencer, mask unit, load
buffer and APB counter) were then grouped far apart, and the latency balancing
that follows inserted 38 delay buffers (8 at release run 1): chains of six and
eight inside the gates' tree and five ahead of the whole register tree. The
registers' mean arrival after the tree was 551 ps at SS, against 424 ps at
release run 1. The cluster's configuration now clusters the gates like
registers (``-macro_clustering_size 10 -macro_clustering_max_diameter 50`` in
``CTS_ARGS``).

A second cause showed in the spread that remained. Each of the top's
register-file gates stands at its macro's pin, fed straight from the net one
stage above its nearest leaf's feed. At the top that net's driver is 54 to
103 um from the pin, and the wire, on the feed net, made every leaf under it
later: the load buffer's port registers (``u_load/in_data``) arrived 78 ps
after the mean. The gates stay at their pins, and a clock buffer of their own
beside the feed now drives the wire (``post_cts_blocks.tcl``, which only the
cluster sources). Moving the gates beside their feed instead worked nearly as
well, but release 1.1's layout rule keeps each gate at its macro's clock pin
as a node of the tree.

Trials of the tree stage alone, on the first run's placements, judged by an own
script at SS with placement parasitics (``flow/scripts/tree_spread.tcl``, not
sign-off): the registers' mean
arrival, the registers on paths from or to data ports (1,080 in the base
cluster) against that mean, with sign-off's bar of 55.6 ps, and the tree
stage's repair. Sign-off read the first run's port skew, 84.9 ps here, as
62.6 ps on the routed layout.

====================================== ====== ====== =========== ===== ====== ======
Tree stage, base cluster               Delay  Mean   Worst port  Over  Hold   Setup
                                       bufs   (ps)   register    55.6  bufs   (ps)
                                                     (ps)
====================================== ====== ====== =========== ===== ====== ======
Release run 1                          8      423.7  50.1        0     2,667  +32.3
First run of release 1.1               38     551.3  84.9        72    6 [#]_ +31.9
Gates clustered like registers         5      426.5  77.9        72    1,018  +30.1
One tree for gates and registers       none   443.7  66.8        431   733    +36.5
Clustered, gates beside their feed     5      424.9  57.3        18    1,411  +32.0
Clustered, buffer beside the feed      5      424.4  52.4        0     2,408  +29.5
====================================== ====== ====== =========== ===== ====== ======

.. [#] The first run's hold repair in the tree stage stopped at -75.6 ps after
   6 buffers; its later stages repaired hold.

The one-tree trial (``-no_insertion_delay``) skips the latency balancing
altogether and leaves the gated registers late. The adopted pair clocks the
top's register files 6 to 66 ps after the registers' mean at SS, against 10 to
73 ps at release run 1. On the final cluster's placement it gives 3 delay
buffers (10 before), a mean of 434.2 ps and a worst port register 33.8 ps from
it (34.4 ps before).

Base cluster, second run
~~~~~~~~~~~~~~~~~~~~~~~~

Both clusters were laid out again from the tree stage on commit b3a3997, side
by side at 7 threads each. In the base cluster the tree stage put 5 delay
buffers on the tree, the lanes' pins landed at 187 to 203 ps (411 to 427 ps
with their insertion, against the top registers' mean of 424 ps at SS by the
placement estimate) and its repair inserted 2,408 hold buffers. Global route
left no overflow and read +30.2 ps after repair; the detailed route ended with
no violation in 58 minutes. The ECO began at -20.2 ps at SS by its estimate,
changed 293 cells and routed 583 nets again with no router violation; the
route repair and the slew round had nothing to do, and the closing round read
+28.8 ps at SS and +7.8 ps of hold at FF and had nothing to repair (the four
read clocks at 63.7 to 65.2 ps on their gates' nets, left as they are).

Sign-off, once without and once with ``--record`` (the first run failed only
``record``, whose figures were release 1.0's)::

    SIGNOFF PASS cluster: 30 passed; not applicable: antenna, rebuilt, faults, record

============================ ============== ============== ==============
Figure                       cluster 1.0    1.1, first     1.1, second
============================ ============== ============== ==============
Verdict                      PASS, 30       FAIL, 28       PASS, 30
Setup, SS                    +6.5 ps        -18.1 ps       +28.8 ps
Hold, FF                     +7.4 ps        +7.8 ps        +5.5 ps
Static drop (limit)          1.9713% (2.25) 1.5823% (2.5)  1.5823% (2.5)
Mean clock arrival, SS       419.2 ps       508.6 ps       403.2 ps
Port skew, SS (at most 55.6) 24.7 ps        62.6 ps        48.6 ps
Clock slew, TT               22.9 ps        --             20.9 ps
Sign-off ``power_mw``        168.16 mW      180.45 mW      180.18 mW
Own workload power           168.16 mW      102.45 mW      102.18 mW
============================ ============== ============== ==============

The own workload power is 39.2% under release 1.0's and under the 134.5 mW
target. By component (``flow/scripts/power_split.py``, mW; the lanes at their
own runs' power less the added 16 mW each): register-file clock pins 19.37 to
2.39, other register-file power 0.54 to 0.53, lanes 139.89 to 90.96,
registers 3.35 to 3.35, clock tree and gates 3.40 to 3.33, logic 1.53 to 1.52,
leakage 0.09 to 0.09.

The own checks pass on this layout: flat timing in every mode and corner
(setup +6.9 ps at SS, in a lane; hold +5.5 ps at FF, ``st_ready`` to the store
queue; the top's registers at a mean of 403.2 ps at SS and the lanes' at
396.8 ps), scan (20 chains, 22,214 flops), the floorplan rules, the abstract
and the M7 bands on the GDS (``make flat-timing scan-shift layout-checks``).
The port skew of 48.6 ps is nearer its bar than release 1.0's 24.7 ps; the
latest port registers are still the load buffer's inputs, on a leaf that the
tree reaches through a long wire.

Final cluster, second run
~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the base cluster, the final cluster's tree stage put 3 delay buffers on
the tree, the lanes' pins landed at 199 to 215 ps (429 to 445 ps with their
insertion, against a mean of 434 ps by the placement estimate) and its repair
inserted 1,282 hold buffers. Global route left no overflow (456,436 um) at
+30.2 ps after repair; the detailed route ended with no violation in 67
minutes.

The ECO began at -27.5 ps at SS, changed 407 cells and routed 890 nets again.
Its repair read +40.6 ps by the estimate of the nets it changed; routed, they
read -31.9 ps (the base cluster's estimate held within 6 ps). The route repair
cleared the ECO's 1,193 router violations in one round, and the slew round had
nothing to repair. The closing round moved ``u_load/load_data[48]``'s clock
pin from a leaf 79 um away to one 5 um away, left the four register-file read
clocks on their gates (63.1 to 64.6 ps at SS), and swapped the pins of two
cells on the worst path (``u_seq/dispatch_pointer`` to the enable of a mask
register's clock gate), which its estimate read at +19.7 ps; it routed clean.

Sign-off with ``--record``::

    SIGNOFF PASS cluster-final: 30 passed; not applicable: antenna, rebuilt, faults, record

============================ ============== ==============
Figure                       final 1.0      final 1.1
============================ ============== ==============
Verdict                      PASS, 30       PASS, 30
Setup, SS                    +10.4 ps       +0.8 ps
Hold, FF                     +8.6 ps        +1.3 ps
Static drop (limit)          1.8531% (2.25) 1.6211% (2.5)
Mean clock arrival, SS       422.2 ps       407.7 ps
Port skew, SS (at most 55.6) 46.0 ps        34.1 ps
Clock slew, TT               27.0 ps        26.3 ps
Sign-off ``power_mw``        173.52 mW      185.21 mW
Own workload power           173.52 mW      107.21 mW
============================ ============== ==============

The own workload power is 38.2% under release 1.0's and under the 138.8 mW
target. By component (mW): register-file clock pins 19.37 to 2.39, other
register-file power 0.53 to 0.53, lanes 143.92 to 94.66, registers 4.05 to
4.05, clock tree and gates 3.95 to 3.99, logic 1.60 to 1.50, leakage 0.10 to
0.10.

The own checks pass (``make flat-timing-final scan-shift-final
final-layout-checks``): flat timing in every mode and corner, with the same
worst paths as sign-off (setup +0.8 ps at SS, hold +1.3 ps at FF from
``seq_op[48]``; top registers at a mean of 407.7 ps at SS, the lanes' at
402.6 ps), scan (20 chains, 24,535 flops), the frame against the base, the
floorplan rules, the abstract and the M7 bands. Both slacks are thin: setup
rests on the closing round's two pin swaps, and the hold margin at the
sequencer's inputs is 1.3 ps.
