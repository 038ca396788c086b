Trenton-VLC interface
=====================

This page specifies what is seen at the pins and registers of the cluster
(``vlc_cluster``) and of the hardened lane (``vlc_lane``). The testbench, the
reference model and the lane's port budgets are written from it. Timing
budgets and the floorplan are in the specification (``doc/spec.rst``).

Vectors, registers and masks
----------------------------

A vector has 128 elements of 32 bits. Element ``i`` lives in lane ``i / 32``,
group ``(i mod 32) / 4`` of that lane, position ``i mod 4`` in the group. Every
operation covers all 128 elements; a mask decides which of them are active.

There are 32 vector registers (``v0`` to ``v31``) and eight 128-bit mask
registers (``m0`` to ``m7``). Bit ``i`` of a mask register belongs to element
``i``. An operation with ``masked`` clear treats every element as active. An
inactive element of a destination keeps its old value, and an inactive element
of a compare writes 0 to the destination mask bit.

After a core reset the contents of vector registers are undefined and every
mask register is zero.

Cluster ports
-------------

=================== ===== ====== ============================================
Port                Width Dir    Use
=================== ===== ====== ============================================
``clk``             1     in     core clock, 900 MHz
``rst_n``           1     in     core reset, active low, asynchronous assert
``pclk``            1     in     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``         1     in     APB reset, active low, asynchronous assert
``seq_valid``       1     in     an operation is offered
``seq_ready``       1     out    the cluster takes the offered operation
``seq_op``          96    in     the operation, see below
``cmp_valid``       1     out    a completion word is on ``cmp_data``
``cmp_data``        32    out    completion word
``ld_valid``        1     in     a load group is offered
``ld_ready``        1     out    the cluster takes the load group
``ld_tag``          7     in     reorder-buffer entry of the group
``ld_data``         128   in     four elements, element 0 in bits 31:0
``ld_credit``       1     out    one reorder-buffer entry was freed
``st_valid``        1     out    a store group is offered
``st_ready``        1     in     the load-store unit takes the store group
``st_data``         128   out    four elements, element 0 in bits 31:0
``st_enable``       4     out    active elements of the group
``apb_psel``        1     in     APB3 select
``apb_penable``     1     in     APB3 enable
``apb_pwrite``      1     in     APB3 write
``apb_paddr``       12    in     APB3 byte address
``apb_pwdata``      32    in     APB3 write data
``apb_prdata``      32    out    APB3 read data
``apb_pready``      1     out    APB3 ready
``apb_pslverr``     1     out    APB3 error
``scan_en``         1     in     scan shift enable
``scan_mode``       1     in     scan test mode
``scan_in``         20    in     scan chain inputs
``scan_out``        20    out    scan chain outputs
=================== ===== ====== ============================================

Every output except ``scan_out`` comes straight from a register in the
``clk`` or ``pclk`` domain, and every input goes to a register through a few
gates. All ``valid``/``ready`` ports transfer in a cycle where both are high,
and the offering side holds its data steady until then. ``seq_``, ``cmp_``,
``ld_`` and ``st_`` are in the ``clk`` domain and ``apb_`` in the ``pclk``
domain.

Sequencer port
--------------

``seq_op`` carries one decoded operation.

======= ========== ===================================================
Bits    Field      Meaning
======= ========== ===================================================
5:0     code       operation code
10:6    vd         destination vector register (``md`` in bits 8:6)
15:11   vs1        first source vector register (mask ops: ``ma`` in 13:11)
20:16   vs2        second source vector register (mask ops: ``mb`` in 18:16)
21      sel        integer and compare ops take ``x`` in place of ``vs2``
22      masked     elements are active by mask register ``mreg``
25:23   mreg       mask register of a masked operation
31:26   --         reserved, ignored
63:32   x          32-bit scalar
71:64   id         echoed in the completion word
95:72   --         reserved, ignored
======= ========== ===================================================

In the table below ``b`` is ``x`` when ``sel`` is set and ``vs2`` otherwise.
Integer operations read elements as two's-complement 32-bit values.

====== ========= ==========================================================
Code   Name      Result for each active element ``i``
====== ========= ==========================================================
0x01   ADD       ``vd[i] = vs1[i] + b[i]``
0x02   SUB       ``vd[i] = vs1[i] - b[i]``
0x03   AND       ``vd[i] = vs1[i] & b[i]``
0x04   OR        ``vd[i] = vs1[i] | b[i]``
0x05   XOR       ``vd[i] = vs1[i] ^ b[i]``
0x08   FMA       ``vd[i] = vs1[i] * vs2[i] + x`` (FP32, fused)
0x09   FMAS      ``vd[i] = vs1[i] * x + vs2[i]`` (FP32, fused)
0x0C   SUM       sum of ``vs1[i]``, integer (final revision only)
0x0D   FSUM      sum of ``vs1[i]``, FP32 (final revision only)
0x10   CMPEQ     ``md[i] = vs1[i] == b[i]``
0x11   CMPLT     ``md[i] = vs1[i] < b[i]``, signed
0x12   CMPLTU    ``md[i] = vs1[i] < b[i]``, unsigned
0x18   LOAD      ``vd[i]`` = element ``i`` of the next load (``ld_``)
0x19   STORE     element ``i`` of ``vs1`` to the next store (``st_``)
0x20   MSETW     ``md[32w+31:32w] = x``, with ``w = vs1[1:0]``
0x21   MAND      ``md = ma & mb``
0x22   MOR       ``md = ma | mb``
0x23   MXOR      ``md = ma ^ mb``
0x24   MANDN     ``md = ma & ~mb``
====== ========= ==========================================================

The compares write ``md`` from ``vd[2:0]``. Fields that an operation does
not use are ignored: ``vd[4:3]`` of compares and mask operations, the upper
bits of ``ma`` and ``mb``, ``vs1[4:2]`` of MSETW, ``masked`` of mask
operations, ``sel`` of FMA, FMAS, LOAD and STORE, ``vd``, ``vs2``, ``sel``
and ``x`` of SUM and FSUM, and the reserved bits. The mask operations (0x20 to
0x24) take no mask, are carried out by the top and never reach a lane. Any
other code is illegal: it changes nothing and completes with the ``illegal``
bit set. SUM and FSUM exist only in the final revision, and the base revision
treats codes 0x0C and 0x0D as illegal.

ADD and SUB wrap, unless the control bit ``CTRL.sat`` is set, in which case a
result that overflows is clamped to 0x7FFFFFFF or 0x80000000. In both cases
an overflow sets the OF flag. ``CTRL.sat`` is sampled when the operation is
taken on ``seq_``, so an operation runs with the value that the cluster held
when it was accepted.

FP32 arithmetic follows IEEE 754 binary32 with these rules, which the
reference model implements exactly:

* one rounding of the exact ``a * b + c``, to nearest with ties to even;
* a subnormal input is read as a zero of the same sign;
* a result whose rounded magnitude (with unbounded exponent) lies below
  2\ :sup:`-126` becomes a zero of its sign, with UF and NX set even when
  the exact result was representable as a subnormal, and a result that rounds
  to exactly 2\ :sup:`-126` stays normal, with NX set only when it is
  inexact;
* a result that rounds beyond the largest finite value becomes an infinity,
  with OF and NX set;
* NV is set for a signalling NaN input, for infinity times zero (a
  subnormal counts as zero, and NV is set even when the addend is a quiet
  NaN) and for the sum of opposite infinities; every NaN result is
  0x7FC00000, and a quiet NaN input gives that result without NV in every
  other case;
* an exact zero sum is +0, except that two negative zero terms give -0.

Loads, stores and masks are covered in their own sections. Every operation
behaves as if the cluster executed the operations one at a time in the order
in which they were taken, element by element. The queue, the lanes' drift and
the load and store buffers change only timing.

``seq_ready`` is low while the core reset is active, until the control image
has arrived after a core reset, while the queue of eight operations is full,
and while none of the sixteen operation numbers is free, and high otherwise.

Completion port
---------------

The cluster sends one completion word for every operation, in the order in
which the operations were taken. ``cmp_valid`` is high for one cycle for each
word and ``cmp_`` has no backpressure: the receiver must take a word in every
cycle.

======= ========= =====================================================
Bits    Field     Meaning
======= ========= =====================================================
7:0     count     active elements, 0 to 128 (mask and illegal ops: 0)
8       NX        inexact, FP32 operations
9       UF        underflow, FP32 operations
10      OF        overflow, FP32 operations and integer ADD, SUB and SUM
11      NV        invalid, FP32 operations
12      more      a second word follows (SUM and FSUM only)
13      illegal   the code was not a defined operation
15:14   --        0
21:16   code      the operation's code
23:22   --        0
31:24   id        the operation's ``id``
======= ========= =====================================================

The flags are the OR over the operation's active elements in all lanes. An
operation completes when every lane has finished it: an arithmetic operation
when its last result has been written, a compare when its last flag group has
reached the mask register, a load when its last group has been written, and a
store when its last group has entered the store queue. A mask operation
completes once each lane's slice has been written.

SUM and FSUM complete with two words in consecutive cycles, the word above
with ``more`` set and then the 32-bit sum, as described under the reductions
below. Every other operation has ``more`` clear.

Reductions (final revision)
---------------------------

SUM and FSUM add the active elements of ``vs1`` and return the sum in the
second word of their completion. They are masked by ``masked`` and ``mreg``
like any other operation and write no vector or mask register. SUM adds
two's-complement 32-bit integers and FSUM adds FP32 values.

The additions are done in a fixed order that depends only on the mask. Bank
conflicts, pending groups, the lanes' drift and every other stall change when
the sum arrives but never its value or its flags. The order has three steps.

**Partial sums in the slots.** In each lane the ``j``-th active element of a
group (``j`` counted from 0 in element order within the group) is added by
slot ``j mod SLOTS``. With ``SLOTS`` = 2 the first and third active elements
of a group go to slot 0 and the second and fourth to slot 1, and every group
starts again at slot 0. Each slot keeps four partial sums, one for each stage
of its adder. The ``n``-th element that slot ``s`` adds in the operation
(``n`` from 0, in group order) goes into partial sum ``P(s, n mod 4)``. A
slot takes at most 16 elements of an operation, so with ``x(s, n)`` for that
element::

    P(s, p) = (((z + x(s, p)) + x(s, p+4)) + x(s, p+8)) + x(s, p+12)

where the terms of elements that the slot did not take are left out. The
starting value ``z`` is -0 (0x80000000) for FSUM and 0 for SUM. A partial sum
that takes no element keeps ``z``, which leaves every sum unchanged.

**Lane fold.** Each lane adds its eight partial sums in one fixed tree::

    L(k) = ((P(0,0) + P(0,1)) + (P(0,2) + P(0,3))) + ((P(1,0) + P(1,1)) + (P(1,2) + P(1,3)))

**Cluster fold.** The top adds the four lane sums in lane order::

    C = ((L(0) + L(1)) + L(2)) + L(3)

The second word carries ``C``, except that it is 0 when the count is 0, so an
FSUM with no active element returns +0.

For example, take an FSUM whose mask in lane 0 holds elements 0 to 3, element
6 and elements 8, 9 and 11, with ``e`` standing for the element values of
``vs1``:

======= ========== ==================== ====================
Group   Active     Slot 0 takes         Slot 1 takes
======= ========== ==================== ====================
0       0, 1, 2, 3 e0 (n=0), e2 (n=1)   e1 (n=0), e3 (n=1)
1       6          e6 (n=2)             --
2       8, 9, 11   e8 (n=3), e11 (n=4)  e9 (n=2)
======= ========== ==================== ====================

Slot 0 then holds ``P(0,0) = (z + e0) + e11``, ``P(0,1) = z + e2``,
``P(0,2) = z + e6`` and ``P(0,3) = z + e8``, and slot 1 holds
``P(1,0) = z + e1``, ``P(1,1) = z + e3``, ``P(1,2) = z + e9`` and
``P(1,3) = z``. The lane fold then adds these as above.

This order awaits the architecture group's approval and may change until
then. The reference model and the testbench take it from this section.

FP32 additions
~~~~~~~~~~~~~~

Every ``+`` of an FSUM is one FP32 addition under the FP32 rules given with
the operation table, the same result and flags as FMA gives for
``a * 1.0 + b``. Each addition rounds once, to nearest with ties to even. A
subnormal operand is read as a zero of its sign, a sum below
2\ :sup:`-126` becomes a zero of its sign with UF and NX, and a sum beyond the
largest finite value becomes an infinity with OF and NX. NV is set for a
signalling NaN operand and for the sum of opposite infinities, and every NaN
result is 0x7FC00000. An exact zero sum is +0 unless both operands are -0.

Because each element first meets ``z`` = -0, every element goes through these
rules even when it is alone in its partial sum: a subnormal element counts as
a zero of its sign, a NaN element becomes 0x7FC00000 and a signalling NaN sets
NV. The intermediate sums are rounded, so ``C`` can differ from the correctly
rounded sum of the elements, and whether opposite infinities meet (NV) or a
sum overflows (OF) also depends on the order.

Integer additions
~~~~~~~~~~~~~~~~~

Every ``+`` of a SUM is the ADD of the operation table. It wraps, or, when
``CTRL.sat`` was set as the SUM was taken, clamps an overflowing result to
0x7FFFFFFF or 0x80000000, and in both cases an overflow sets OF. With
``CTRL.sat`` a clamped value enters the following additions, so the sum
depends on the order. Without it the sum is the elements' sum modulo
2\ :sup:`32` in any order, but OF still follows the order above.

Completion of a reduction
~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============================================================
Word      Contents
========= ============================================================
first     the completion word with ``more`` set: the count of active
          elements (0 to 128), the code, the ``id``, and the flags
second    the sum ``C`` (FP32 bits for FSUM, two's complement for SUM)
========= ============================================================

The flags of the first word are the OR over every addition of the operation,
in the slots, the lane folds and the cluster fold: NX, UF, OF and NV for FSUM
and OF alone for SUM. The second word follows in the next cycle with
``cmp_valid`` high, and no other word comes between them. ``PERF_OPS``
counts a reduction once and ``PERF_ELEMS`` adds the count of its first word.
The second word is counted by neither.

In each lane a reduction reads ``vs1`` like any other operation and, because
it writes no register, sets no pending bit. The lane reports it on ``done_``
once its fold has finished, with its count, the OR of the flags of its own
additions, and ``L(k)`` on ``done_data``. A lane with no active element
reports ``z``. ``done_data`` is 0 for every other operation.

A reduction waits at issue in a lane until the lane has finished folding the
previous reduction. The top keeps one lane sum for each lane, so it offers a
lane a reduction only once every earlier reduction of that lane has sent both
completion words. Other operations are held only where they queue behind such
a reduction. A second entry for each lane would let back-to-back reductions
overlap, but its 128 flops and their multiplexers took the cluster's
synthesized size over the limit of sign-off's size check (36,275 against
36,000 cells, against 35,127 with one entry).

A core reset loses a reduction in flight with its partial sums, like any
other operation. When the core reset is asserted in the cycle of a first word,
the second word is not sent. After the reset every reduction starts again from
``z``. An APB reset alone does not disturb a reduction in flight, which keeps
the ``CTRL.sat`` value that was sampled when it was taken.

Load port
---------

The load-store unit numbers the loads in the order of the LOAD operations.
Load ``j`` (counted from 0 after a core reset) has 32 groups, and group ``q``
holds elements ``4q`` to ``4q+3``. Its tag is ``(32j + q) mod 128``. Groups
may arrive in any order, across loads and before their LOAD is taken, but a
group may be sent only when the load-store unit holds a credit for it: after a
core reset it holds 128 credits, it spends one for each group sent, and it
gets one back for each ``ld_credit`` pulse. Group number ``s = 32j + q`` may
therefore be sent once ``s < 128 + credits returned``.

The reorder buffer drains its entries in tag order, one group a cycle on the
lanes' shared load bus, and pulses ``ld_credit`` when a group has been taken
by its lane. Every credit of a LOAD is pulsed no later than its completion
word. Every group of a load is sent, whatever the mask: the lane writes only
the active elements.

``ld_ready`` is high whenever the core side is out of reset. A group that
arrives for a tag that still holds undrained data breaks the credit rule: it
is dropped, the entry keeps its data, and the sticky bit
``STATUS.load_overrun`` is set. Only a group that finds its entry occupied is
caught this way: a group sent early into an entry that has already drained
is taken as that entry's data.

Store port
----------

Store ``j`` (counted from 0 after a core reset) sends 32 groups on ``st_``,
in group order, each with ``st_enable`` giving its active elements. A group
with no active element is sent too, with ``st_enable`` zero. Stores follow
one another in the order of the STORE operations. The data of an element
whose ``st_enable`` bit is clear is undefined. The store queue holds 64
groups, two stores, and a store whose lanes run ahead waits until its space
is free.

APB registers
-------------

APB3 with a 12-bit byte address; only word accesses are defined.

======= ============ ====== ======== ========================================================
Address Name         Access Side     Contents
======= ============ ====== ======== ========================================================
0x000   ID           RO     APB      0x564C4301
0x004   CTRL         RW     APB      bit 0 ``sat``, bit 1 ``count_en``; reset 0
0x008   STATUS       RO     core     bit 0 ``idle`` (no operation queued or in flight, and
                                     the load buffer and the store queue empty), bit 1
                                     ``load_overrun``
0x00C   SYNC         RO     APB      bit 0 ``core_in_reset``, bit 1 ``image_busy``
0x010   PERF_OPS     RO     core     operations completed while ``count_en``
0x014   PERF_ELEMS   RO     core     sum of their counts
0x018   PERF_BUSY    RO     core     ``clk`` cycles in which an accepted operation has not yet
                                     sent its completion word, while ``count_en``
======= ============ ====== ======== ========================================================

Bits that the table does not name read as 0, and writes to them are ignored.

An access to an APB-side register completes in its first access cycle
(``apb_pready`` high with ``apb_penable``). An access to a core-side register
crosses to the ``clk`` domain and back, and completes after a few ``pclk``
cycles (at most eight access cycles, the one with ``apb_pready`` included). A
write to a read-only register is ignored and ends without error; for a
core-side register it still crosses, so it also ends with ``apb_pslverr``
during a core reset. An access to any other address, or to an address whose
two low bits are not zero, ends in its first access cycle with ``apb_pslverr``
set and read data 0.

The core-side registers are held in the ``clk`` domain and cleared by the core
reset (``load_overrun`` too). The counters count when a completion word is
sent, with the ``count_en`` value that the core side holds then; mask
operations and illegal codes count as operations with no elements, and a
reduction counts once. A read takes a snapshot there, which crosses
back in registers that have no reset.

``CTRL`` is the control image. After a write to it, and after either reset
ends, the APB side sends the whole image to the core side. ``SYNC.image_busy``
is set from the write until the core side has acknowledged the image, and also
during a core reset and after either reset until the image sent again has been
acknowledged, and software that needs an operation to run with the new value
waits for it to clear. It clears within 12 ``pclk`` cycles of the last write
to ``CTRL``, or of the end of the last reset (its pin rising). A write made
while a transfer is under way is sent after it, so the core always ends with
the last value written.

Resets
------

Both resets are asserted asynchronously and released through a reset
synchronizer in their own domain. The lanes get a registered copy of the core
reset.

============ ============================= ====================================
Reset        Minimum length                Clears
============ ============================= ====================================
``rst_n``    8 ``pclk`` periods (80 ns)    everything in the ``clk`` domain
``presetn``  4 ``pclk`` periods (40 ns)    everything in the ``pclk`` domain
============ ============================= ====================================

The core reset must last long enough for the APB side to see it through its
two-flop synchronizer and to abandon any transfer that it had under way, which
is what sets its minimum length. No port accepts a transfer while the logic
behind it is in reset: during the core reset ``seq_ready`` and ``ld_ready``
are low and ``cmp_valid``, ``st_valid`` and ``ld_credit`` are low; during the
APB reset ``apb_pready`` is low. These ports take their reset values at the
first edge of their clock after the reset pin falls, and an operation or load
group taken at that edge is lost with the reset. Because each reset is
released through two synchronizer flops, these ports stay as in reset for two
edges of their clock after the reset pin rises (``scan_mode`` passes the pin
straight through).

**Core reset alone.** Queued and in-flight operations, loads and stores are
lost, and the load-store unit starts again from 128 credits and from load and
store number 0. The APB side sees ``SYNC.core_in_reset``, ends a core-side
access that is under way, or that starts during the reset, with
``apb_pslverr``, and keeps ``CTRL``. When the reset ends it sends the control
image again, and ``seq_ready`` stays low until that image has arrived, so the
first operation runs with the programmed ``CTRL``.

**APB reset alone.** ``CTRL`` returns to 0 and a transfer under way is
abandoned. The core side learns of the reset through a synchronizer and takes
the default image within four ``clk`` cycles of ``presetn`` falling, so an
operation taken after that runs with the defaults. Operations keep running.
When the reset ends the APB side sends its image (the defaults) again.

**Both resets.** The core side takes the default image if the APB side is
still in reset when the core reset ends, and otherwise waits for the image.

Scan ports
----------

``scan_in[4k+j]`` and ``scan_out[4k+j]`` are chain ``j`` of lane ``k``
(``k`` 0 to 3, ``j`` 0 to 3). Chains 16 to 18 are the top's ``clk``
registers and chain 19 its ``pclk`` registers. ``scan_en`` selects shift in
every scan flop and opens every clock gate. ``scan_mode`` makes the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. In functional
use both are 0.

Where requests meet
-------------------

===================================================== ======================================================
Case                                                  Outcome
===================================================== ======================================================
Load group to a tag that still holds data             dropped, ``STATUS.load_overrun`` set
Credits                                               one ``ld_credit`` for each group drained to a lane
Store queue full                                      the lane's ``store_ready`` is low and it waits
Completion with no receiver ready                     not possible: ``cmp_`` has no backpressure
Row read in the cycle that writes it                  never happens: a read waits for the group's pending bit
ALU write-back and load group on one bank write port  the ALU write goes first, the load group waits in the lane
Masked op whose mask is still being written           its mask stream takes the compare flags as they arrive
Two compares to one mask register in one lane         the second waits until every flag group of the first has arrived
Load finishes after later ops                         later ops complete after it: completion is in op order
Reduction behind a reduction in one lane              waits at issue until the lane has folded the first
Lane with a reduction waiting for completion          its next reduction stays in the queue
Word due in the cycle of a reduction's second word    waits a cycle: the two words are never split
APB access to a core-side register in a core reset    ends with ``apb_pslverr`` and read data 0
CTRL written while a transfer is under way            the last value is sent after the transfer
Operation offered in the first cycle after core reset waits (``seq_ready`` low) until the image has arrived
===================================================== ======================================================

Lane partition
--------------

The lane (``vlc_lane``) holds elements ``32k`` to ``32k+31`` of every vector
register for lane ``k``. Its pins are all on its north edge, and every pin is
registered inside the lane and at the top. The one exception is the ready
of the two buses whose sender holds a queue, ``store_ready`` into the lane
and ``load_ready`` into the top: the sender acts on the receiver's registered
ready in the same cycle, because a second register would let a group be sent
twice. The receiver counts a transfer in the current cycle as certain when it
computes its next ready, so it never needs the valid pin combinationally.

=================== ===== ==== ==============================================
Pin                 Width Dir  Use
=================== ===== ==== ==============================================
``clk``             1     in   core clock
``rst_n``           1     in   registered copy of the synchronized core reset
``op_valid``        1     in   an operation is offered
``op_ready``        1     out  an operation taken now issues in the next cycle
``op_code``         6     in   operation code (lane operations only)
``op_vd``           5     in   destination register
``op_vs1``          5     in   first source
``op_vs2``          5     in   second source
``op_sel``          1     in   ``x`` in place of ``vs2``
``op_sat``          1     in   saturating ADD and SUB
``op_mreg``         3     in   destination mask register of a compare
``op_tag``          4     in   operation number
``op_scalar``       32    in   ``x``
``mask_valid``      1     in   a mask nibble is offered
``mask_ready``      1     out  the lane takes it
``mask_bits``       4     in   active elements of the next group
``load_valid``      1     in   a load group for this lane is offered
``load_ready``      1     out  the lane takes it
``load_data``       128   in   shared load bus
``store_valid``     1     out  a store group is offered
``store_ready``     1     in   the store queue takes it
``store_data``      128   out  four elements
``store_enable``    4     out  active elements
``flag_valid``      1     out  compare results of one group
``flag_mreg``       3     out  destination mask register
``flag_group``      3     out  group 0 to 7
``flag_bits``       4     out  one bit an element, 0 where inactive
``done_valid``      1     out  an operation has finished in this lane
``done_tag``        4     out  its operation number
``done_status``     4     out  flags NX, UF, OF, NV (bits 0 to 3)
``done_count``      6     out  active elements, 0 to 32
``done_data``       32    out  reduction sum in the final revision, else 0
``scan_en``         1     in   scan shift enable
``scan_in``         4     in   chain inputs
``scan_out``        4     out  chain outputs
=================== ===== ==== ==============================================

**Mask stream.** For every operation that it sends a lane, the top sends
eight mask nibbles on ``mask_``, one for each group in order, and an
operation without a mask gets ``1111`` each time. Nibbles run ahead of the
lane's issue as far as its buffer of eight nibbles allows.

**op_ready.** ``op_ready`` is high only when an operation taken in that cycle
will issue its first group in the next cycle. The lane registers the offered
operation while ``op_ready`` is low and checks its first group before it
raises ``op_ready``: the sources and destination of group 0 must be free, or
certain to be written before the read, and its mask nibble must be in the
lane. Cycles are counted from the transfer.

**Bound.** With no bank conflict, the first group's last write lands at most
12 cycles after the transfer: 11 for a group with up to ``SLOTS`` active
elements and 12 for a dense group. A bank conflict adds one cycle. An
assertion in the lane holds the bound.

**Density time.** A group with up to ``SLOTS`` active elements takes one
cycle, a denser one ``ceil(active / SLOTS)`` cycles, and a group with no
active element one cycle. Two vector sources in one bank take two reads a
group, so such an operation takes at least two cycles a group.

**Ordering in the lane.** Operations issue in order, a group at a time. Each
register group has a pending bit, set at issue for a destination group with
an active element and cleared by that group's last write. A read of a pending
group waits, and so does an operation whose destination group is pending.
The ALU write-back has priority on a bank's write port. A load issues like any
other operation, and its groups are written when they arrive and the port is
free. The lane never reads a row in the cycle in which it is written.

**Chained rate.** An operation that reads the previous operation's result
issues its group ``g`` in the cycle after that group's write. A chain of
operations with at most ``SLOTS`` active elements a group therefore runs at
eight groups every ten cycles in each lane, 3.2 groups a cycle for the
cluster, against 4 for independent operations. The same rate holds for a
chain through the second source and for a chain of operations that only write
the previous operation's destination. A sparse compare followed by a sparse
operation under its result takes 22 cycles a pair in each lane, about 2.9
groups a cycle for the cluster.

**Flags and done.** A compare sends one ``flag_`` beat for every group,
including groups with no active element, in group order. Every lane
operation ends with one ``done_`` beat. ``done_`` and ``flag_`` have no
backpressure, and ``done_`` beats may come out of operation order because a
load waits for its data or a reduction folds its partial sums.

**Loads and stores in the lane.** A lane keeps up to sixteen load groups
that it has issued and not yet received, and three received groups waiting
for a write port. A group with no active element still takes its load group
and writes nothing. A lane takes load groups only for load
operations that it has issued, in order, eight a load. A store sends its
eight groups on ``store_`` in order, each when ``store_ready`` allows.
