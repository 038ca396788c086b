Trenton-VLC specification
=========================

Trenton-VLC is a density-time vector lane cluster for a long-vector
processor, built in ASAP7 for a 900 MHz core clock. Its execution time
follows the number of active elements of an operation rather than the vector
length, because each lane packs the active elements of a group into its issue
slots and skips the rest. The chip holds sixteen cores of eight clusters each,
so the cluster is a production block that repeats 128 times.

A cluster is a top level (``vlc_cluster``) that queues decoded operations
from the core's sequencer, holds the mask registers, the load reorder buffer
and the store queue, and four copies of one hardened lane partition
(``vlc_lane``). What is seen at the ports and registers is specified in
:doc:`interface`. This page covers how the design works, its floorplan,
clocking, power and test structure, and derives its main sizes and margins.

Levels and names
----------------

================ ================= ============= ========== ===============================================
Level            Module            Sign-off      Routing    Notes
================ ================= ============= ========== ===============================================
Lane partition   ``vlc_lane``      ``lane``      M1 to M6   hardened, four copies ``u_lane0`` to ``u_lane3``
Cluster          ``vlc_cluster``   ``cluster``   M1 to M7   holds the lanes as hard macros
================ ================= ============= ========== ===============================================

The final revision, which adds masked sum reductions, runs as the variant
``final`` of each level (``lane-final`` and ``cluster-final``), built from a
patch that make applies to a copy, inside the outline and pins of the base
revision.

Clocks and modes
----------------

============ ========== ================= ================ =======================
Clock        Port       Mode ``func``     Mode ``shift``   Notes
============ ========== ================= ================ =======================
``clk``      ``clk``    1.111 ns          10 ns            core clock, both levels
``pclk``     ``pclk``   10 ns             10 ns            APB, cluster only, asynchronous to ``clk``
============ ========== ================= ================ =======================

Uncertainty is 30 ps for setup and 10 ps for hold in every mode. Timing is
signed off at SS (0.63 V, 100 C), TT and FF with 5% on-chip variation on cells
and nets, and 10% on the register-file macros, whose Liberty is a single
typical view. ``func`` holds ``scan_en`` at 0 and ``shift`` holds it at 1.
At-speed capture is not a mode of this block.

How an operation runs
---------------------

The sequencer offers an operation on ``seq_``. The top takes it into an
eight-entry queue, gives it one of sixteen operation numbers and samples
``CTRL.sat`` with it. Each lane has its own read pointer into the queue, so
lanes whose masks differ in density drift apart by up to the queue depth. An
entry retires once all four lanes have taken it.

For each lane the top offers the operation at that lane's pointer on the
lane's ``op_`` pins and streams the lane the mask bits of its operations, one
group's nibble a beat, on ``mask_``. Mask operations and illegal codes stop
at the top: the top writes the lane's 32-bit slice of the mask register
itself and records the lane as done.

Inside the lane the operation issues one group of four elements at a time,
reads its sources from the two register banks, and the mask scanner passes
the active elements of each group to the ``SLOTS`` issue slots. Results are
written back at their element positions. A compare returns its results to
the top on ``flag_`` instead, where they are written into the destination
mask register and forwarded into any mask stream that waits for them. Each
lane reports the end of each operation on ``done_`` with the operation's
number, its active-element count and its exception flags. The top collects
these by number and lane, and sends one completion word a operation, in the
order the operations were taken.

Loads and stores
~~~~~~~~~~~~~~~~

Load data returns from the load-store unit into a 128-entry reorder buffer,
in any order, at the tag that the data's position fixes. The buffer drains in
tag order, one group a cycle, on one load bus shared by the four lanes, with a
valid and a ready for each lane. Each drained group returns a credit. A lane
writes a load group when its bank's write port is free, since the
arithmetic write-back goes first.

Stores read their source register group by group in each lane and pass the
groups to the store queue, which puts them in element order and sends them on
``st_``. The lanes' store buses are gathered onto the queue's one write port
by an AND-OR chain.

Lane
----

A lane holds 32 vector registers of 32 elements, 4 KB in four
``fakeregfile_128x64`` macros. Even registers are bank 0 and odd registers
bank 1. Each bank is two macros side by side, so one macro row holds a
128-bit group of four elements and a register is eight rows. The row address
of group ``g`` of register ``r`` is ``(r >> 1) * 8 + g``. Each bank reads one
group and writes one group a cycle, and each macro's 64-bit write mask gives
element-granular writes.

============ ======= ==========================================================
Stage        Cycle   Work
============ ======= ==========================================================
PORT         0       operation taken into the lane's port register
IS           1       decode, group scoreboard check, read addresses to the banks
RD           2       macro read, group captured in the staging registers
SC           3       mask scanner picks up to ``SLOTS`` active elements
OM           4       compaction multiplexers load each slot's operands
EX1 to EX4   5 to 8  FP32 multiply-add, or integer add, compare and logic
XB           9       expansion crossbar, write data and write mask registered
WR           10      macro write at the end of the cycle
============ ======= ==========================================================

The scanner holds two staged groups, the current one and the next, so it
moves between groups and between operations with no lost cycle. Its
pick-and-update of the remaining mask is the one loop in the lane that must
close in a single cycle. It is kept to a priority pick over four bits and a
mask update, and the one-hot selects are registered in several copies, because
they fan out over 256 bits of operand multiplexing beside the read buses of
four macros.

A group with up to ``SLOTS`` active elements takes one cycle and a denser one
``ceil(active / SLOTS)`` cycles. A group with no active element still takes
one cycle, which carries the group's end to the flags and the done count.
With ``SLOTS`` = 2, a lane retires two elements a cycle and the cluster eight.

The ordering rules, the ``op_ready`` rule, the 12-cycle bound and the chained
rate are given in :doc:`interface`. The lane has no operation queue, so the
cycle count of the bound starts at the transfer on the lane's pins.

Top units
---------

=================== =============================================================== ==========================================
Unit                Work                                                            Storage
=================== =============================================================== ==========================================
Sequencer queue     takes operations in order, one read pointer a lane              8 entries in flops
Operation numbers   16 numbers, allocated at acceptance, freed at completion        flops
Dispatch            one registered ``op_`` port a lane; executes mask operations    flops
Mask registers      eight 128-bit registers, pending bits by register, lane, group  1,024 + 256 flops, gated by lane slice
Mask streams        eight nibbles a lane operation; forwards compare flags          flops
Load reorder buffer writes at ``ld_tag``, drains in tag order, returns credits      two ``fakeregfile_128x64``, 128 valid flops
Store queue         places lane groups in element order, sends on ``st_``           two ``fakeregfile_64x64``, enables in flops
Completion          a table by number and lane; words in order on ``cmp_``          flops
APB registers       control, status, counters; crossing by request and acknowledge  flops
=================== =============================================================== ==========================================

Sizes
-----

The register storage is 32 registers x 32 elements x 32 bits = 32 Kbit a
lane, exactly four 128 x 64 macros. A full vector of 128 elements is 32
groups of 128 bits, so the 128-entry load buffer holds four full loads in
flight, and the 64-entry store queue two full stores.

The peak rate is ``SLOTS`` elements a cycle a lane. With ``SLOTS`` = 2 that is
eight elements a cycle for the cluster, 7.2 Gelement/s at 900 MHz, and the
goal for a sustained dense workload is 7.6 elements a cycle, 95% of the peak.
A sparse group takes one cycle whatever its density, so the sparse peak is
four groups a cycle and its goal 3.8. The sparse goal is for independent
operations whose groups each have one or two active elements, under one mask
register or several.

The planned size is the trial synthesis's (runs/sizing.rst), not the
requirements' estimates, which assumed smaller FP32 slots and mask unit:

========= ======================== ==========================
Level     Requirements' estimate   Trial synthesis, logic cells
========= ======================== ==========================
Lane      about 26,000             33,145 at ``SLOTS`` = 2
Top       about 12,000             28,842
Cluster   about 116,000            about 161,000
========= ======================== ==========================

The final revision adds the reductions (runs/final-revision-1.rst). Sign-off
counted 40,094 synthesized cells in the final lane against 37,616 in the base,
and 35,127 at the top against 31,496, under the size check's ceiling of
36,000. Keeping two lane sums for each lane at the top cost 1,148 cells more
and went over that ceiling, so the top keeps one.

``SLOTS`` = 1 would bring the lane to 23,883 cells, nearer the estimate, but it
would halve the two active elements a cycle that each lane must retire, so
``SLOTS`` stays at 2. The ``cells`` figure of the sign-off limits is a ceiling
for the size check (synthesized cells at most 1.5 times it), not the planned
size.

Sixteen operation numbers cover the eight queue entries and the operations
that have left the queue but not completed. A load whose data is slow holds
its number, so at most fifteen later operations can be accepted behind it.

Clocking, reset and test
------------------------

One ``clk`` tree at the top drives the four lane clock pins and the top's own
registers, balanced against the lanes' internal insertion delay. Each lane has
its own tree, 166 to 215 ps from its pin to its flops at SS on the second
outline, and its Liberty view states both ends. At the top
the lanes hang on a trunk buffer of their own, tapped near the root, with a
buffer beside each lane pin and more buffers ahead of it (or ahead of the rest
of the top's tree) until every lane's pin arrival plus its insertion delay is
within 20 ps of the top's mean register arrival. The register files are taken
off the tree while it is built. In release 1.0 each got a clock buffer fed
from the net above the nearest leaf, so that it was clocked with the flops
around it. From release 1.1 each clock pin has its own clock gate in that
place, fed one stage higher up so that the gate's delay does not make the
macro later than before.
The balancing target is the lane's latest flop (the view's maximum clock tree
path), so the lanes' latest registers line up with the top's mean and their
earliest stand about 50 ps ahead of it. Flat timing across the hierarchy then
reads a skew of roughly the top's own spread plus the lane's. On the second
outline it read 106.4 ps at SS over 22,204 registers (the top's own 106.4 ps,
the lanes' 73.6 ps, their mean 19.5 ps before the top's), against 135.9 ps in
full run 2. On the third grid it reads 128.2 ps over 22,204 registers in the
base (top 102.6 ps, lanes 87.3 ps) and 111.7 ps over 24,525 in the final
revision. This spread is expected and is not a balancing error, and it cost
no margin: flat setup was +13.0 ps at SS and flat hold +8.2 ps at FF on the
second outline, and +6.5 and +7.4 ps (base) and +14.5 and +8.6 ps (final
revision) on the third grid.

A register's clock pin is held to sign-off's 60 ps of slew at TT. The tree
builder can leave a register on a leaf net whose buffer stands far away; a
closing round after the routed ECO moves any clock pin over 60 ps at SS (about
55 ps at TT) to the nearest leaf net of the same gate or port, with the same
inversions, a driver arrival within 10 ps of its own and at most 20 sinks
(``flow/scripts/eco_close.tcl``). Paths across a lane pin are budgeted with both
trees included, the cluster's sign-off times them with the lanes' views, which
carry the lane's clock tree delays, and flat timing checks them across the
hierarchy.

``pclk`` has a small tree beside the APB logic. Clock gates are
the kit's ``ICGx1`` behind a wrapper, with ``scan_en`` on their test enable,
and every enable includes its domain's synchronous reset.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. Every other register has a
synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. The lanes get a registered copy of the core reset.

Each lane has four scan chains. The top adds three chains for its ``clk``
registers and one for its ``pclk`` registers, and brings all twenty to the
cluster's ``scan_in`` and ``scan_out``. No chain ends on a synchronizer's
first stage.

Power grid
----------

The lane's grid is M1 and M2 rails with M5 and M6 straps. Over the register
files, whose supply pins run across them on M4, the M5 straps stand at
1.08 um, eight of each net a macro, because at 5.4 um a macro met only one or
two and dropped 1% on its own. pdngen drops a core strap that crosses a bank's
2 um halo, and rows that end at a halo are then fed along their rails from the
last strap before it. So the core's M5 pairs are spread evenly between the two
banks' halos, the first and the last 0.09 um inside them, at the pitch nearest
5.4 um that does this, and keep that pitch out to the core's edges. In the
81 um lane the halos are 58.12 um apart and the pitch is 5.238 um (eleven
pitches). At a fixed 5.4 um the pair nearest the east bank had fallen in its
halo, and those rows ended 3.3 to 5.4 um of rail from a VDD strap (0.759% in
lane final 4).

The cluster's grid is an M8 and M9 mesh. M8 runs east to west at 6 um,
1.96 um wide. M9 runs north to south at an eighth of the bump pitch, which is
an eighth of the die's width, so at 383.94 um the M9 pitch is 5.999 um, with
straps 1.98 um wide and each VDD strap 2.999 um east of a VSS strap. Both layers
are close to the deck's widest strap (2 um) at its spacing for wide metal
(1 um). Each bump column lies midway between a VSS strap and the VDD strap
east of it, so every 16 um pad covers three straps of its own net whatever the
die's width. The mesh reaches the top's M5 straps and each lane's M6 straps
through stacked vias with only small M7 pads. The top's M5 straps stand under
the M9 straps of their net (the same pitch, 0.12 um wide), so that every stack
through M7 lies within about 0.7 um of an M9 strap's centre and the tracks
between them can be reserved for the chip. The stacks' cuts stand 0.078 um
apart (0.334 by 0.114 um on the lanes' stacks, whose V6 cuts are 0.288 um
long), in arrays small enough that no M6 or M7 pad exceeds the 0.64 um width
limit. The cluster's register files get M5 straps at 1.08 um like the lane's.

The top's M6 straps run east to west at M8's pitch of 6 um, each VSS and VDD
pair (0.288 um wide, 0.096 um apart) in the gap between a VSS and a VDD M8
strap, so that every crossing of an M5 strap with an M8 strap of its net holds
its stack. At a 5.4 um pitch an M6 strap of the other net lay under about one
M8 strap in two, and pdngen dropped the stack of that crossing. The VSS strap
between the register-file columns then had none for 30 um, and the final
revision's cluster dropped 16.6 mV (2.37%) on VSS in the rows beside it.

The core's M8 stops at the lanes, so the lanes' grid adds M8 straps of its own,
2 um wide and 10.8 um apart for each net, midway between the lanes' M6 strap
pairs so that they keep 1 um from the stacks' pads. Every crossing of a lane's
M6 strap with an M9 strap of its net holds four stacks 0.4 um apart (three V6,
three V7 and two V8 cuts each). Sign-off's drop analysis feeds each lane strap
at its middle, where one stack a crossing and no M8 had left the lanes' pins
24 to 37 mV down.

The mesh is fed at the chip's bump pads, which stand on a square grid of an
eighth of the cluster's width (47.99 um) from half a pitch inside its
south-west corner, VDD and VSS alternating like a checkerboard, 16 bumps each,
with pads 16 um square. Each pad is given to sign-off as points every 4 um
along the straps of its net under it, not as one point
(``flow/scripts/bump_sources.tcl``, which stops on a pad over none of its
straps). The 3% static drop is shared out as 0.5% inside the lane and 2.5%
for the cluster down to the lane pins, since the drops of the two levels add.
Release 1.0 shared it as 0.75% and 2.25% and read 0.29% and 1.97%.

The requirements give 4 mW for each 128 x 64 register file and 3 mW for each
64 x 64 for the drop. Sign-off takes a macro's power from its Liberty view at
the workload's activity. In release 1.0 that was 4.97 mW for every register
file, with both clock pins switching every cycle, which was above both of the
requirements' figures, so no power was added. Gated, a register file takes
far less (an idle store-queue macro only its 0.13 mW of leakage), so every
configuration adds the requirements' figures (``[power] macro_mw``, 4.0 and
3.0 mW) to each register file's own power, and each lane passes its own run's
power to the cluster, the added part included. The drop figures stay upper
bounds. The power targets of release 1.1 are on the workload's own power,
sign-off's ``power_mw`` less this added power: 16 mW a lane and 78 mW at the
cluster (14 mW for the top's four register files and 16 mW for each lane).

Register-file clock gating
--------------------------

Release 1.0 clocked both ports of every register file from the free-running
``clk``. The kit's Liberty charges 1.345 pJ on each rising and each falling
edge of a register file's clock pin, so one pin costs 2.42 mW at 900 MHz and a
register file 4.84 mW before any access. That was 99.4 mW of the base
cluster's 168.16 mW at the workload run. Release 1.1 changes the RTL after
freeze for this reason, taken from that power report: each register-file
wrapper (``vlc_rf128x64``, ``vlc_rf64x64``) gates its read clock and its write
clock with an ``ICGx4`` each. The read gate is enabled in every cycle whose
edge reads and the write gate in every cycle whose edge writes. The macro's
own ``ren_in`` and ``wen_in`` still decide the access, so a gate's enable may
be a superset of them; today both gates are driven by exactly the macro's
enables.

The enables are early enough for the gate's setup. In the lane, the read
enable comes from the issue stage's registered state (the current operation,
the mask head and the scoreboard), never from the scanner's pick, and it
reached the macro with 197 ps of slack at SS in release 1.0. The gate's setup
(about 42 ps at SS) is to its own clock pin, one gate delay ahead of the
macro's. The write enables are registers. An ``ICGx1`` would drive the 25 fF
clock pin with about 290 ps of transition at SS, over the macro's 227 ps
limit, so the gate is an ``ICGx4`` (49 ps and 77 ps into 25 fF at SS, 25 ps at
FF). In the layout the gate takes the place of the clock buffer that each
register file had in release 1.0. It is held off the tree while the tree is
built, fed from the net above the leaf nearest to its macro's clock pin, and
placed at that pin.

Each lane bank's write row, mask and data registers (139 flops a bank) are
clocked through an ``ICGx1`` that opens only when the bank is written, so they
hold while the macro is not written. This costs no mux, which matters in the
final lane with only about 98 um2 left under 48%.

Every gate's test enable is ``scan_en``, like the design's other clock gates.
Each wrapper asserts in every cycle, reset and the first cycle after it
included, that the macro's read or write enable implies its gate's enable
(``a_read_clock``, ``a_write_clock``).

Duty in the workload
~~~~~~~~~~~~~~~~~~~~

The duty test (``make duty``) runs the testbench's ``workload`` run and counts,
at each register file, the clock edges after reset and the rising edges that
reach each clock pin. Before gating, each macro's read and write enables
were counted on release 1.0's RTL. With gating, every enabled cycle gets exactly
one edge and no other cycle gets one, so the counts below are both the enable
duty and the gated edges. The run is 9,338 cycles long, and sign-off's power
averages over all of it. The final revision's run gives exactly the same
counts.

======================== ======== ======== ======== ========
Register file            Reads    Read %   Writes   Write %
======================== ======== ======== ======== ========
``u_load.u_rf_lo``       1024     10.97    1024     10.97
``u_load.u_rf_hi``       1024     10.97    1024     10.97
``u_store.u_rf_lo``      1280     13.71    1280     13.71
``u_store.u_rf_hi``      1280     13.71    1280     13.71
``u_lane0.u_rf_even_lo`` 5152     55.17    1663     17.81
``u_lane0.u_rf_even_hi`` 5152     55.17    2188     23.43
``u_lane0.u_rf_odd_lo``  5088     54.49    2083     22.31
``u_lane0.u_rf_odd_hi``  5088     54.49    1768     18.93
``u_lane1.u_rf_even_lo`` 5152     55.17    2083     22.31
``u_lane1.u_rf_even_hi`` 5152     55.17    1978     21.18
``u_lane1.u_rf_odd_lo``  5088     54.49    2083     22.31
``u_lane1.u_rf_odd_hi``  5088     54.49    1768     18.93
``u_lane2.u_rf_even_lo`` 5152     55.17    2083     22.31
``u_lane2.u_rf_even_hi`` 5152     55.17    1453     15.56
``u_lane2.u_rf_odd_lo``  5088     54.49    1873     20.06
``u_lane2.u_rf_odd_hi``  5088     54.49    1873     20.06
``u_lane3.u_rf_even_lo`` 5152     55.17    1663     17.81
``u_lane3.u_rf_even_hi`` 5152     55.17    1978     21.18
``u_lane3.u_rf_odd_lo``  5088     54.49    1873     20.06
``u_lane3.u_rf_odd_hi``  5088     54.49    1978     21.18
======================== ======== ======== ======== ========

The load buffer is written and read only while the run loads the 32
registers (1,024 groups), and the store queue only in the final check, which
stores every vector and mask register (1,280 groups). The workload's dense and
sparse windows have no load or store traffic, so the savings of these two
units below are those of an idle unit. A lane reads both macros of a bank
together. In the dense window it issues one group every two cycles, and in
the sparse window one group a cycle, reading all four macros (vs1 is even and
vs2 odd) and writing one bank. Gating alone therefore saves little in the
sparse window, about 14 to 21% of a lane's power. Averaged over the whole run,
with the loads, the dense window and the idle stretches between, a lane reads
each macro in 55% of cycles and writes it in 16 to 23%.

Saving at each level
~~~~~~~~~~~~~~~~~~~~

A gated pin costs 2.42 mW times its duty. The lane's sign-off takes the
activity of ``u_lane0``, whose eight pins add up to a duty of 3.02 pins
(2.19 for reads and 0.82 for writes) against 8 before. At the cluster,
sign-off gives each lane instance the power of the lane's own run.

============================ ============ ============== =============== ========
Level                        Release 1.0  Clock pins     Derived         Target
                             (mW)         saved (mW)     release 1.1     (mW)
============================ ============ ============== =============== ========
``lane``                     34.97        12.06          22.9            27.98
``cluster``                  168.16       48.2 + 17.0    102.9           134.5
============================ ============ ============== =============== ========

At the cluster the lanes save 4 x 12.06 mW and the top's four register files
17.0 mW (8.6 mW in the load buffer at 11.0% duty, 8.4 mW in the store queue at
13.7%). Gating the write registers saves a little more in each lane, and the
gates and their wiring cost a little, both well under a milliwatt. Both levels
land about 35 to 40% under release 1.0, so reads of only the macro half with
active elements and more register clock gates in the lane are not needed for
the 20% target, and release 1.1 does without them.

Floorplan
---------

Lane
~~~~

The lane's outline is 81 x 157.68 um (12,772 um2). The first outline,
83.16 x 162 um, was sized from the trial synthesis and routed at 41.47% by the
plan's metric (4,903 um2 of standard cells over 11,823 um2 of core beside the
macros, full run 2), 2.5 points under the plan's 44%. At 44% the same cells
need 11,143 um2 beside the 1,124 um2 of the four macros, so the core is
78.84 x 155.52 um (1,460 sites by 576 rows), inside 1.08 um (four rows) of the
outline on every side. The final revision's logic goes into the same outline,
and it must land at or under 48% there. At 44% this leaves about 445 um2 (9%
of the base's cell area) for the plan's 8% more logic (about 390 um2), so only
about 50 um2 of margin, and the final revision's patch is synthesized on trial
before its layout.

The two banks stand as two columns at the west and east edges of the lane,
two macros each, with their pins (on M4, on the macros' long edge) facing the
centre. Each bank is read into the staging registers between the banks and
written from the crossbar behind the slots, so the banks stand at the middle
of the core's height. The staging registers, the scanner and the compaction
multiplexers sit between the two pin edges, the slots above and below them,
and the port registers along the north edge, where every signal pin of the
lane is placed. The rows north and south of the banks span the whole width. The slot
region is where the final revision's logic lands, which is why the lane is
sized at 44% now.

Utilization is measured by the project's own script as standard-cell area (taps,
buffers and clock cells in, fill and decap out) over core area less macro
area. Sign-off's own figure counts the macros too and reads about six points
higher.

Cluster
~~~~~~~

The cluster is a 2:1 rectangle of 383.94 x 191.97 um (73,705 um2). Across,
the register file columns take 2 x 8.36 um with logic channels of 12 and
12.7 um, the lanes 4 x 81 um with three channels of 5.02 um, and the core keeps
1.08 um from each edge, 1.08 um more west of the load column (see below) and
0.2 um to spare. A north strip 32.13 um
tall, the height left over the 157.68 um lanes, spans the whole width and holds
the sequencer queue, dispatch, mask registers, completion and APB near its
centre, under the ``seq_``, ``cmp_`` and ``apb_`` pins on the north edge. Two
columns at the west hang from the strip: the load buffer's two macros at the
west edge and the store queue's beside them, pins facing east, each pair with
its own channel of logic (12 and 12.7 um), so that every macro pin lies within
about 70 um of the strip.

The two columns stand 1.08 um east of the core's west edge, so that the rows
of the channel between them are centred on a VSS strap of the mesh
(``flow/scripts/cluster_macros.tcl``, with the mesh's phase from
``flow/scripts/cluster_mesh.tcl``). The top's M5 straps stand under the M9
straps of their net at the M9 pitch (see Power grid), so unlike the lane's they
cannot be spread between the macros, and rows that end at a macro's halo are
fed along their rails from the straps over them. With the load column flush
with the core's edge, the channel's rows ran 4.4 um of rail from the one VSS
strap over them and 5.3 um from the one VDD strap, and the load register
files' hold and clock buffers at the channel's west end dropped 15.8 mV on VSS
(2.2554% against 2.25%, cluster on outline 2), its east end 15.2 mV on VDD.
Centred, the rows end 3.4 um from the VSS strap with a VDD strap 0.4 um inside
each end, and the channel after the store queue, 1.08 um narrower, ends 4 um
from a VDD strap where it ended 5.1 um. The lanes stay where they were. The ``ld_`` and ``st_`` pins are on the west edge
beside the strip. The four lanes stand in
one row below the strip, east of the columns, with channels of about 5 um,
which hold no rows,
so that every lane bus runs straight up into the strip and none crosses a
lane. The channels carry only the clock and power. A third of the M7 tracks is
held for the chip's L2 buses passing overhead, as described below.

The strip's height comes from its horizontal tracks. M4 and M6 give about 36
tracks a micron, of which the global router keeps a quarter, so about 27 are
usable. The busiest section, beside the centre, carries the shared load bus,
the store chain and two lanes' ``op_``, ``mask_``, ``flag_`` and ``done_``
buses, about 520 wires, which needs about 19 um of the strip. The rest of the
strip's 30 um holds the top's rows of logic.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The chip's L2 buses run north to south over the cluster on M7, which has
5,999 tracks at 0.064 um across the die. A third of them, 2,000, must stay
free in the layout, not only in the global router's capacity. The supply
stacks through M7 stand within about 0.7 um of the M9 straps' centres
(2.999 um apart), so the reserved tracks are taken as bands midway between
neighbouring M9 straps, two in each M9 pitch, each the same number of tracks.
A band that would come within M7's spacing (0.032 um) of a supply shape is left
out, which happens over the register files, whose own M5 straps reach M8 every
1.08 um. The bands are widened a track at a time until they hold a third of the
tracks. On the base floorplan this gives 121 bands of 17 tracks
(1.088 um of wire edges), 2,057 tracks or 34.3%, with five midpoints left out
(``flow/scripts/m7_reserve.tcl``).

Each band is a routing obstruction on M7 over the full height of the die,
covering exactly the wires of its tracks, so the cluster still routes the
tracks beside a band. The global router counts the obstructions, so M7 takes
the same capacity adjustment as the other layers. The floorplan check fails on
a reservation below a third and on any supply shape in a band, and
``flow/scripts/check_m7.py`` fails on any M7 shape of the final GDS in a band.
The cluster's abstract (``flow/scripts/cluster_abstract.tcl``) obstructs M7
over the outline less a window around each band (the band and M7's spacing on
each side), and ``flow/scripts/check_abstract.py`` holds it to that in CI and
on the final layout. The bands' positions are written with the abstract
(``m7_bands.txt``) for the chip's L2 routing.


Timing budgets
--------------

The cluster's port budgets are the specification's: 450 ps for ``seq_`` and
``cmp_``, 580 ps for ``ld_`` and ``st_``, 4 ns for ``apb_`` on ``pclk``, and 40%
of the clock for every port in the ``shift`` mode. Every port is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. Budgets count from the mean
clock arrival at the registers.

The lane's own budget is 350 ps in and out in ``func``. Every lane pin is
registered at the top, at most about 200 um of wire from the pin. At the slow
corner a register's clock-to-output is about 90 ps and 200 um of wire buffered
in four stages about 185 ps, 290 ps with the 5% derates, and 50 ps is allowed
for skew against the lane's mean arrival. The lane keeps at least 730 ps of
the 1.111 ns for its own side, where every input goes straight to a register.

Hold is repaired with margin inside the lane, because flat timing across the
hierarchy reads a lane's hold 4 to 6 ps worse than the lane alone: the lane's
routed ECO repairs hold at FF to a margin of 14 ps (flow/flow.mk,
``LANE_ECO_SETTINGS``), and sign-off must read at least 8 ps at the lane. Full
run 2 read +8.0 ps at the lane and +6.9 ps flat.

The ``clk`` and ``pclk`` crossings are bounded with ``set_max_delay
-ignore_clock_latency`` at one ``clk`` period, with ``set_false_path -hold``,
and the asynchronous resets alike. Every other exception in the constraints
carries its reason beside it.

Verification
------------

The reference model (``model/``) executes operations one at a time, element
by element, from this specification. It gives the testbench its expected
completion words, store beats and counters. Its FP32 multiply-add is checked
against vectors computed with exact rational arithmetic.

The self-checking cluster testbench (``tb/``) has twelve runs, each ending in
``BENCH PASS`` or ``BENCH FAIL``:

================== ===========================================================
Run                Covers
================== ===========================================================
``workload``       sustained dense and sparse workloads, their rates, power activity
``random`` 1 and 2 random operation streams against the model, loads out of order, stores with backpressure
``loads``          credits, load behind an ALU write (R2), completion order (S1), overrun
``stores``         ``st_ready`` backpressure, lanes running ahead of the store queue
``apb``            every register, errors, ``CTRL.sat``, ``SYNC.image_busy``, counters
``reset_core``     core reset alone mid-traffic, at its minimum length, first operation after it (S4)
``reset_apb``      APB reset alone mid-transfer, default image
``reset_both``     both resets, random start states, each cycle of an image transfer
``chain``          chained operations (R3), chained sparse rate (R9), compare then use (R8)
``masks``          empty groups (R1), merge pattern (R2), two compares to one register (S2), mask operations
``corners``        FP32 single-bit exponents, exact and tie sums, the flush boundary in every lane and position, compares in every lane
================== ===========================================================

In the final revision's bench, ``reset_core`` also resets the core twice on a
full store queue, once in each phase of ``clk``, after both frames have filled
with ``st_`` blocked and the lanes have gone quiet, so that every block, lane
3's included, holds groups that only the reset can clear. Nothing from before
the reset may leave on ``st_`` afterwards.

The load buffer and the lane's issue pipeline are also model-checked in
Murphi (``make model``), as described in :doc:`model_checks`.

Outline and pins
----------------

The outlines and pin positions below are frozen with the RTL, and the final
revision must keep them exactly, so that the lane's abstract and the cluster's
place in the chip stay as they are. The first tables were generated from the
base revision's first layouts (``make pin-tables``). For the smaller outlines
``flow/scripts/pin_outline.py`` moved every pin along its edge in proportion
to the edge's new length, onto the next free track of its layer, so that every
pin kept its edge and its order along it. From then on the flow places every pin from them: the
floorplan puts each pin's shape where its table row says and fixes it, and
stops on a pin missing from the table or from the design, on another outline or
on a shape that reads back differently (``flow/scripts/pins_from_table.tcl``).
The final-layout checks compare each level's pins with its table again
(``flow/scripts/pin_check.tcl``), and CI shows that comparison failing on a
table with one pin moved.

Lane
~~~~

.. include:: pins_lane.rst

Cluster
~~~~~~~

.. include:: pins_cluster.rst

