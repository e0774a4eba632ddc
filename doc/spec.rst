.. ==========================================================================
.. spec.rst  Powassan-DPU specification
.. ==========================================================================

==============================
Powassan-DPU Specification
==============================

1. Design
=========

The ``dpu`` block is the dot-product engine of one compute tile. It multiplies
32-element rows, held in four operand SRAM banks, against a 32-element vector
held in a flop register file. The lane products of each cycle are summed in an
unnormalized adder tree and accumulated in a base-16 pseudo-fixed-point
accumulator, following "Novel architecture for floating point accumulator with
cancelation error detection" (sections 2 and 3). A normalizer rounds each
finished dot product to FP32, and an exponent-based error estimator (section
4.3 of the same paper) reports a bound beside it. Two partial-sum SRAM banks
save and restore accumulator state, so that up to 512 dot products can be
interleaved.

The block is one flat ASAP7 macro clocked at 1.0 GHz (1.000 ns). This is the
1.0 GHz grade of release 2.0, for chips that run the tile at that clock.
Release 1.2 was closed at 900 MHz (1.111 ns) with the same function, ports,
pins, SRAMs and outline. A block closed at 1.0 GHz also serves a 900 MHz
chip, because hold does not depend on the period, so the repository carries
one design and release 1.2 is rebuilt from its own commit. It has four
``LANES`` multiplier lanes. A 32-element row therefore takes ``BEATS = 32 /
LANES`` = 8 cycles, called beats. The lane count is a parameter that can be 2
or 4, and it is 4 in the hardened block (section 11).

The port list, the operation encoding, the registers and the ordering rules
are given in the interface description. This document gives the arithmetic,
the pipeline and the physical plan.

2. Pipeline
===========

The pipeline of one beat is shown below. Cycle 0 is the cycle in which the
bank row and the register-file entries are addressed. The 1.0 GHz grade
closed with the pipeline of release 1.2, so no stage was added. Any stage
added later follows the rules of section 2.1.

========  ===============================================================
cycle     stage
========  ===============================================================
0         bank address and register-file read address registered
1         SRAM data through the bank mux into operand A, register-file
          read with write-through bypass into operand B
2         unpack, zero and special detection, exponent sums, beat's
          largest exponent and required accumulator exponent, partial
          products
3         compressor tree of the 24 x 24 multiplier
4         final carry-propagate add, 48-bit product
5         pre-shift by the low four exponent bits
6         accumulator exponent of the beat selected (look-ahead)
7         align by 16-bit steps against that exponent, negate
8         adder tree
9         accumulate (single-cycle loop)
10 to 13  normalize, round, specials, cancellation, bound
14        result register, ``res_valid`` asserted
========  ===============================================================

The rows of one operation follow each other without a gap, and the beats of
one row are always issued in consecutive cycles. Any wait (for a bank fill, a
vector, a result credit or a partial sum) is taken before the first beat of a
row, never inside it. The arithmetic result of a row is therefore a function
of the operands and of the row's start state only, and it does not depend on
the idle cycles between rows or between operations.

The latency from the operand read of the last beat of a row to ``res_valid``
of its result must not exceed 19 cycles. It is 14 cycles without contention,
as measured by the latency simulation (section 12).

2.1 Adding stages
-----------------

Stages can be added up to the latency limit. The three rules below keep the
arithmetic and the port behaviour of release 1.2.

The exponent look-ahead of 3 beats (section 3.4) and the overflow-raise
distance of 4 adds (section 3.6) are part of the function. The reference
model fixes both, and they decide which small terms are flushed. A stage is
never added between a beat's exponent selection and its add. If the required
exponent is split over two cycles, a data stage is also added between the
pre-shift and the selection, so that the required exponent stays four
cycles ahead of the selection and the add three cycles after it. The restore
read and the start load move with the selection.

The op queue's save-to-restore spacing (``SLOT_WAIT``) is derived from the
stage numbers that the op queue and the datapath share (package
``dpu_stages``), so that a restore never reads a slot in the cycle of its
save. The restore read request stays three cycles before the selection, and
the restored state is taken one cycle before it. Counted from
the transfer of each row, the save request of the last beat comes at cycle
``4 + (10 - 2) + BEATS - 1`` and is written at most two cycles later, and
the restore read request comes at cycle ``4 + (3 - 2)``. A restoring row
transfers at least ``SLOT_WAIT + 1`` cycles after the saving row, which
gives ``SLOT_WAIT = BEATS + 8`` (16 cycles), as in release 1.2. A read one
cycle after the save request would already find the saved state, so two of
these cycles are margin.

The result port keeps its valid/ready behaviour at the pins, so
``res_ready`` is not registered. If its path into the result FIFO's entry
clock-gate enables limits the clock, the entries are enabled from the push
side instead, and ``res_ready`` only advances the read pointer and reloads
the output register. That path carried the worst slack of release 1.2, and
at 1.0 GHz it is closed by cell choice, so the FIFO is unchanged.

3. Arithmetic
=============

3.1 Products
------------

Each operand is an FP32 value with sign ``s``, biased exponent ``ex`` and
fraction ``f``. The unpacked significand is ``1.f`` (24 bits, ``2^23 + f``)
when ``ex`` is not 0, and ``0.f`` (``f``) with the exponent taken as 1 when
``ex`` is 0. A lane multiplies the two significands exactly into a 48-bit
product ``P`` and adds the exponents into ``e = ea + eb``, which lies in 2 to
508 for finite operands. The product's value is ``P x 2^(e - 300)``.

Each product falls into one of the classes below, in this order of
precedence.

==========  ==============================================================
class       condition
==========  ==============================================================
NaN         either operand is NaN, or one is infinite and the other zero
infinite    either operand is infinite (sign is the XOR of the signs)
zero        either operand is zero (``ex`` = 0 and ``f`` = 0)
finite      otherwise, including subnormal operands
==========  ==============================================================

Only finite products are accumulated and only they take part in the exponent
prediction and in the error estimator. NaN and infinite products set the
flags ``nan``, ``pinf`` or ``ninf``, which are kept beside the accumulator.
Zero products add zero.

3.2 Pseudo-fixed-point format
-----------------------------

The exponent of a finite product is split as ``e = 16h + l``. The pre-shift
forms ``M = P << l``, which is 63 bits wide. The accumulator holds an 82-bit
two's-complement value ``A`` and a 6-bit exponent ``E``, and represents
``A x 2^(16E - 316)``. A product with ``h = E`` is placed at bits 78 to 16 of
the accumulator. Bits 15 to 0 are the 16 guard bits and bits 81 to 79 give
the sign and the overflow protection.

A product is aligned to the exponent ``E`` of its add as

``X = (M << 16) >> 16(E - h)``, negated when the product's sign is set.

The shift truncates the magnitude toward zero, so a product with ``h = E - 1``
loses no bit and one with ``h <= E - 2`` is truncated. A shift of 80 bits or
more gives zero. The adder tree adds the ``LANES`` aligned products of a beat
exactly into the beat sum ``T``.

3.3 Required exponent of a beat
-------------------------------

The significand product lies below ``2^48``, so a finite product aligned to
``E`` has ``|X| < 2^(e - 16E + 64)``. With ``LANES`` = 4 the beat sum obeys
``|T| < 2^(emax - 16E + 66)``, where ``emax`` is the largest exponent among
the beat's finite products. Keeping the beat sum below ``2^78`` needs
``emax <= 16E + 12``, so each beat has the required exponent

``R = (emax + 3) >> 4``

and ``R = 0`` for a beat without a finite product. In general the constant is
``1 + log2(LANES)``, which is 2 for two lanes.

3.4 Exponent schedule
---------------------

The exponent of each add is fixed by the beat index inside the row, never by
time. The beats of a row are numbered ``k`` = 0 to ``BEATS - 1``, and ``E_k``
is the exponent of the add of beat ``k``. Beat ``k`` multiplies elements
``LANES x k`` to ``LANES x k + LANES - 1`` of the row. Each beat sees the
required exponents of up to three later beats of the same row (look-ahead
``L`` = 3):

``U_k = max(R_j - (j - k))`` over ``j`` from ``k`` to ``min(k + 3, BEATS - 1)``,
with a negative term taken as 0.

The subtraction lets ``E`` climb one step per add ahead of a large beat. The
start exponent ``E_start`` is the restored exponent, or 0 for a row that starts
from zero. Then

* ``E_0 = max(E_start, U_0)``,
* ``E_k = max(E_(k-1) + r_k, U_k)`` for ``k`` >= 1,

where the overflow raise ``r_k`` is 1 when ``k >= 4``, the accumulator after
add ``k - 4`` lies outside ``[-2^79, 2^79)`` (its bits 81, 80 and 79 are not
all equal), and ``E_(k-1) = E_(k-4)``. Otherwise ``r_k`` is 0. This test is
called the overflow test below.

3.5 Accumulate loop
-------------------

The loop holds only the adder, a 0-or-16-bit arithmetic right shift and the
reload mux. With ``d_k = E_k - E_(k-1)``:

============================  ==========================================
case                          new accumulator ``A_k``
============================  ==========================================
``k`` = 0                     aligned start value + ``T_0``
``k`` >= 1, ``d_k`` = 0        ``A_(k-1) + T_k``
``k`` >= 1, ``d_k`` = 1        ``(A_(k-1) >>> 16) + T_k``
``k`` >= 1, ``d_k`` >= 2       ``T_k`` (flush)
============================  ==========================================

A flush happens only when a beat needs a rise of five steps or more over the
exponent in force, because the look-ahead has already raised ``E`` by one
step for each of the three beats ahead of it. The discarded value is then
below ``2^(81 - 80) = 2`` at the new scale, inside the guard bits.

The aligned start value is the restored accumulator shifted arithmetically
right by ``16(E_0 - E_start)`` bits (all sign bits from 96 bits on), or zero.
This shift lies outside the loop, in the restore aligner.

3.6 Overflow proof
------------------

Every beat sum obeys ``|T_k| < 2^78`` because ``E_k >= U_k >= R_k``. Consider
a run of adds with no change of ``E``. It starts from a value inside
``[-2^79, 2^79)``: a restored value (saved below ``2^79``, section 3.7), a value
shifted right by 16 bits (below ``2^66``) or a flush (zero). Let add ``k`` be
the first in the run whose result fails the overflow test. Its result is below
``2^79 + 2^78``. If ``E`` does not rise at adds ``k + 1`` to ``k + 3``, the
raise ``r_(k+4)`` ends the run at add ``k + 4``, and a rise at any of those
adds ends it earlier. At most adds ``k + 1`` to ``k + 3`` follow in the run,
so the accumulator stays below ``2^79 + 4 x 2^78 = 1.5 x 2^80``, inside the
82-bit range of ``2^81``. The check uses the registered result of add ``k``,
which reaches the exponent selection of cycle 6 four beats later, so the raise
cannot act earlier.

The exponent ``E`` is 6 bits. A raise above ``E`` needs a value of at least
``2^(16E - 237)``, while a finite product stays below ``2^256``. Raising ``E``
above 40 would need more than ``2^130`` products, so ``E`` never wraps.

3.7 Row end, save and restore
-----------------------------

A row ends with ``A`` and ``E`` after its last add. A row that saves writes
its state to the slot's partial-sum row. When ``A`` fails the overflow test,
the saved state is ``A >>> 16`` with ``E + 1``, and any pending raise is
dropped. Otherwise ``A`` and ``E`` are saved unchanged, so every saved value
lies inside ``[-2^79, 2^79)``. The flags and the estimator state are
saved with them.

A row that restores takes the saved state of its slot as the start state. A
row that starts from zero takes ``A = 0``, ``E = 0``, clear flags and an empty
estimator. A row that finishes sends its result to the result port and leaves
the slot's saved state unchanged. A restore of a slot that was never saved
since power-up gives an undefined result.

3.8 Normalizer
--------------

The normalizer rounds ``A x 2^(16E - 316)`` to FP32 with round-to-nearest-even.
Let ``p`` be the index of the leading one of ``|A|``. The biased exponent of
the exact value is ``eb = p + 16E - 189``.

* ``A = 0`` gives +0.0. A nonzero value that rounds to zero keeps its sign.
* For ``eb >= 1`` the 24 bits from ``p`` down are kept, and the bits below
  decide the rounding. A carry out of the significand raises the exponent.
* For ``eb <= 0`` the result is subnormal: the value is rounded to a multiple
  of ``2^-149``. A carry can give the smallest normal number.
* A rounded exponent of 255 or more gives an infinity of the value's sign.

The flags take precedence. ``nan``, or ``pinf`` with ``ninf``, gives the quiet
NaN ``0x7FC00000``. Otherwise ``pinf`` gives ``0x7F800000`` and ``ninf`` gives
``0xFF800000``.

3.9 Cancellation flag
---------------------

The number of significant bits left in the accumulator is ``p + 1``, or 0 for
``A = 0``. The cancellation flag is set when at least one finite nonzero
product has been accumulated (the estimator is not empty), the result is not
NaN or infinite from the flags, and ``p + 1`` is below the threshold
``CANCEL_BITS`` of the configuration register. The reset value of 40 is the
24 bits of an FP32 significand plus the 16 guard bits.

3.10 Error bound
----------------

Each finite product carries an input rounding error below ``2^(e - 274)``,
because both operands are within half an ULP (``2^-24`` relative) and the
product is below ``2^(e - 252)``. The estimator keeps an upper bound of
``sum(2^e)`` over the finite products in a base-4 hybrid format: an 8-bit
mantissa ``m`` and a 7-bit exponent ``Q`` in steps of four bits, representing
``m x 2^(4Q)``.

Each beat with ``n`` finite products (1 to ``LANES``) adds one term
``n x 2^emax``. With ``emax = 4q + r``, the term is ``t = n << r`` at exponent
``q``.

* If ``q > Q``: ``m`` becomes ``ceil(m / 16^(q - Q))`` and ``Q`` becomes ``q``.
* The term is added as ``ceil(t / 16^(Q - q))``, so a small term adds at
  least one.
* If the sum reaches 256: ``Q`` rises by 1 and ``m`` becomes ``ceil(sum /
  16)``.
* ``Q`` saturates at 127 with ``m`` at 255. Only products with ``emax``
  of 504 or more reach it, and their bound is 63 in any case.

A row that starts from zero starts with ``m = 0``, ``Q = 0``. The reported
bound is log2 of the bound in ULPs of the result, rounded up:

``bound = clog2(m) + 4Q - 124 - max(eb_r, 1)``

where ``eb_r`` is the biased exponent field of the rounded result and ``clog2``
is the base-2 logarithm rounded up. It is clamped to 0 to 63. A NaN or
infinite result reports 63, including a value that overflows in rounding.
Otherwise an empty estimator reports 0.

3.11 Reference model
--------------------

The Python reference model (``model/dpu_model.py``) implements sections 3.1 to
3.10 bit for bit, with the ordering rules of the interface description. It
checks the accumulator's 82-bit range after every add and stops on a breach,
so every generated case also tests the overflow proof. Its results are the
expected values of every bench case.

4. Memories
===========

The six SRAMs are the ASAP7 ``fakeram_256x128`` macro (256 rows of 128 bits,
one read/write port, read data in the cycle after the address) behind the
wrapper ``sram_256x128``. Their layout is given below.

=============================  ===============================================
instance                       contents
=============================  ===============================================
``u_obank0`` to ``u_obank3``   operand banks: row ``8r + k`` holds elements
                               ``4k`` to ``4k + 3`` of matrix row ``r``
``u_pbank0``, ``u_pbank1``     partial sums: slot ``s`` in bank ``s[0]``, row
                               ``s[8:1]``
=============================  ===============================================

A partial-sum row holds the slot state below. Bits 127 to 106 are written as
zero.

=========  ======  =========================================================
bits       width   field
=========  ======  =========================================================
81:0       82      accumulator ``A``
87:82      6       exponent ``E``
90:88      3       flags ``nan``, ``pinf``, ``ninf``
98:91      8       estimator mantissa ``m``
105:99     7       estimator exponent ``Q``
=========  ======  =========================================================

A restore is read at cycle 4 of the row's first beat, so that the saved ``E``
enters the exponent selection with the look-ahead of beat 0. A save is
written two cycles after the last add. A restore read and a save write can
meet on one bank in one cycle, and the read then wins while the save waits
one cycle in its register. A row that restores a slot is held before issue
until every earlier save of that slot has been written, so that the read
returns the saved state.

5. Dispatch
===========

Operations enter an in-order queue. FILL and LOADVEC consume load beats in
program order. DOT rows and the register-file updates of LOADVEC are issued
by the row sequencer in program order, one row every ``BEATS`` cycles. The
dependency rules, stated for the user in the interface description, are
implemented as follows.

* Bank order uses per-bank counters of decoded and completed FILLs and DOTs.
  A DOT waits for every earlier FILL of its bank, and a FILL waits for the
  last read of every earlier DOT of its bank.
* LOADVEC beats are collected in an eight-group vector buffer. The sequencer
  copies the buffer into the register file one group per cycle, at the read
  cycle of the same group of the next row, through the write-through bypass.
  The next row can therefore start in the cycle after the last row of the
  previous operation, so one LOADVEC between two DOTs costs no cycle when its
  last load word is transferred at least three cycles before the earlier DOT's
  final operand read. The words of a LOADVEC directly behind another are
  admitted only after the earlier vector has been copied on an empty frame,
  which costs 21 cycles even with every load word offered at once and
  ``res_ready`` high. DOT, LOADVEC, LOADVEC, DOT therefore gives 29 cycles
  from the first DOT's last result to the second DOT's first (37 with two
  lanes), against ``BEATS`` cycles with one LOADVEC.
* A DOT with write-back holds its results in the 32-entry write-back buffer
  until its last row has been read, and they then drain one per cycle. A
  later DOT or LOADVEC copy waits until every earlier write-back has landed.
* Each row that finishes takes a credit of the 8-entry result queue at issue,
  so the pipeline never stalls once a row has started. The queue holds 8
  words and passes one per cycle while ``res_ready`` is high.

5.1 Register-file bypass
------------------------

The register file has two write ports, and the read mux of every lane has a
bypass term for each. Their use is given below, with cycles numbered as in
section 2.

============  ===================  ==========================================
write port    source               write in the cycle of a read
============  ===================  ==========================================
group write   LOADVEC copy, one    when the copy rides on the first row of
              group per cycle      a DOT: group ``g`` is written in cycle 1
                                   of beat ``g``, which reads that group
entry write   DOT write-back, one  never
              entry per cycle
============  ===================  ==========================================

Only the group write relies on the bypass. A DOT with write-back makes its
last read in cycle 1 of the last beat of its last row. Its write-back buffer
is held until the edge that ends that cycle, so the first entry write lands
two cycles after the read at the earliest, when every row of the DOT has
been read. The first row of a later DOT, and a LOADVEC copy, are issued no
earlier than the cycle after the last write-back has landed, so the first
read of that row comes at least four cycles after the landing. An entry
write therefore never meets a read, of the same entry or of any other, and
never meets a group write. The write-back term of the read mux and the
write-back priority in the entries never act, and a change to either leaves
every result under the ordering rules of the interface description
unchanged.

6. Clocks, resets and modes
===========================

The block has two clocks, which are asynchronous to each other.

===========  ========  ========  =========================================
clock        func      shift     domain
===========  ========  ========  =========================================
``clk``      1.000 ns  10 ns     datapath, queues, configuration registers
``cfg_clk``  5.0 ns    10 ns     register port
===========  ========  ========  =========================================

The register port crosses into the ``clk`` domain by a four-phase
request/acknowledge handshake through ``sync_2ff``. The address, the write
flag and the write data are held stable by the ``cfg_clk`` side from the
request until the acknowledge and are captured on the synchronized request.
The read data is captured in the ``cfg_clk`` domain on the synchronized
acknowledge.

Each reset is synchronized per domain by ``reset_sync``, which asserts
asynchronously and releases after two clock edges. The port handshake flops
and the control state take the synchronized reset asynchronously, so no
transfer is accepted at any edge after a reset pin has asserted. Datapath
flops have no reset. The reset of one domain alone is described in the
interface description.

In ``func`` the inputs ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both
are 1 and both clocks run at 100 MHz. ``scan_mode`` holds every asynchronous
reset inactive. There are 16 scan chains. Chains 0 to 14 are on ``clk`` and
chain 15 is on ``cfg_clk``, so no chain crosses a domain. Every flop is on a
chain, and no chain ends on the first stage of a synchronizer. The ASAP7 scan
flop has no asynchronous reset, so the reset flops stay ``DFFASRHQNx1`` with a
scan mux in front.

Every register group with an enable is clocked through ``clock_gate``, an
``ICGx1`` cell whose test enable is ``scan_en``.

7. Floorplan
============

The core is a rectangle of width to height 1.6 to 1. It is sized so that the
standard cells of the frozen netlist and the six SRAMs fill 50% of it at the
first placement. The SRAMs (16.72 by 84 um, pins on the west edge in M4)
stand in one row flush with the north core edge. From west to east they are
``u_obank0`` and ``u_obank1``, ``u_obank2`` and ``u_obank3``, then
``u_pbank0`` and ``u_pbank1``. Each pair is mirrored, so that both pin edges
face one logic channel, which holds the pair's address, write-data and
control registers and room for hold buffers.

The ports are placed by edge as below.

==================  ==========================================================
edge                ports
==================  ==========================================================
west                operand load (``ld_*``)
east                operation (``op_*``) and result (``res_*``)
south               register port (``cfg_*``), test, ``clk`` and ``rst_n``
                    near the middle
==================  ==========================================================

The band south of the SRAMs carries the data from west to east. The load unit
sits at the west edge, the register file below the operand-bank channels, the
four lanes below and east of it, then the tree, the accumulator, the
normalizer and the result queue towards the east edge. The register bridge
sits at the south edge.

Signals use M1 to M7. One M7 track in three is reserved over the whole block
for the chip's tile-to-tile buses. The M7 pitch is 0.064 um, so the reserved
tracks are 0.192 um apart, and they are blocked for routing before global
route. M8 and M9 belong to the chip.

7.1 Placement by unit
---------------------

The picture below shows the final placement of release 2.0's run of record
(R19), each cell coloured by the unit that it belongs to
(``scripts/placement_picture.py``, ``make placement-picture``). Registers,
clock gates and SRAMs are named by the RTL hierarchy. Synthesized logic and
repair buffers take the unit of the cells that they drive.

.. image:: img/dpu_units.png

The SRAM row, the operand write-data registers in their pair channels, the
register file below the operand-bank channels, the adder tree, accumulator
and normalizer in the south-east band, the result FIFO at the east edge and
the register bridge at the south edge sit as planned. Three units are spread
away from their planned places:

=======================  ==========================================  ==================================
unit                     placed                                      cause
=======================  ==========================================  ==================================
load unit                input register at the west edge; the        the buffer feeds the register
                         1,024-flop vector buffer in the gap          file, and the placer pulls it
                         between ``u_obank1`` and ``u_obank2``        towards its loads
lanes                    lane 2 west of the register file, in the    the room left at the west edge
                         room that the load unit leaves; lanes 0,    by the load unit
                         1 and 3 below and east of it
result queue             the 1,184-flop write-back buffer in the     the buffer writes into the
                         middle of the band, towards the register    register file
                         file; the FIFO at the east edge
=======================  ==========================================  ==================================

The placer has no regions, so units follow their connections. The paths
that these placements lengthen keep wide margins at SS in R19. The
register-file read and write ports keep at least +129.0 ps and the SRAM
read data at least +454.7 ps, while the worst path of the block, from
``res_ready``, has +25.7 ps. The floorplan is therefore left as it is.

8. Power grid
=============

The grid uses M1 and M2 followpins, M5 and M6 straps, and M7 lines that carry
the block's supply pins. Between two reserved M7 tracks there is 0.160 um of
space, and an M7 wire wider than 0.032 um needs 0.072 um of spacing. The M7
supply lines are therefore minimum-width wires on free tracks, and M5 and M6
carry the current across the block. The static IR analysis is fed at the
crossings of the M7 lines with the chip's M8 straps, which are assumed every
20 um. The SRAMs join the grid through a macro grid on M5 and M6, which meets
the M7 lines where they cross an SRAM. The VDD and VSS lines repeat as a pair
every 5.76 um, and an SRAM is 16.72 um wide, so two or three lines of each
supply cross it depending on where it sits. Each SRAM pair's channel is
therefore moved by less than half that pitch, so that three lines of each
supply cross every SRAM; with two, the SRAM's drop rises by about half.

The static drop must stay within 2% per rail with 4 mW per SRAM. The SRAM
model is abstract and typical-only, so the drop is an estimate.

9. Timing budgets
=================

Setup is closed at SS (0.63 V, 100 C) and hold at FF, both with 5% OCV on
cells and nets and 10% on the SRAMs, which have a typical view only. The
clock uncertainty is 30 ps for setup and 8 ps for hold. ``clk`` runs at
1.000 ns in ``func``. Port delays count from the mean clock arrival at the
registers, and every port except ``res_ready`` is registered next to its
pin.

Each ``clk`` interface keeps the share of the period that it had in release
1.2, because the chip's logic on both sides of the boundary is re-timed for
the same clock. Its budget is that share of 1.000 ns. The register port, the
scan ports and shift mode keep the budgets of release 1.2. The budgets are
given below.

=============  ===========  =====  =========  ===========  ========================
interface      clock        share  max delay  release 1.2  note
=============  ===========  =====  =========  ===========  ========================
operand load   ``clk``      45%    450 ps     500 ps       inputs and ``ld_ready``
operation      ``clk``      40%    400 ps     445 ps       inputs and ``op_ready``
result         ``clk``      50%    500 ps     555 ps       outputs and ``res_ready``
register       ``cfg_clk``  40%    2.0 ns     2.0 ns       inputs and outputs
scan chains    ``clk``             500 ps     500 ps       chains 0 to 14, in ``func``
scan chain 15  ``cfg_clk``  40%    2.0 ns     2.0 ns       in ``func``
any (shift)    both         30%    3.0 ns     3.0 ns       every clock at 10 ns
=============  ===========  =====  =========  ===========  ========================

Minimum port delays are 0, so hold at the ports is met at FF without help
from outside. The scan ports carry no data in ``func``, but they keep a
budget so that their paths are constrained and repaired. ``scan_en`` is held
at 0 in ``func`` and timed in ``shift``, from its pin to every scan flop,
scan mux and clock-gate test enable, against the 3.0 ns shift budget from
both clocks. The flow times it in ``func`` with an input delay of 0 from both
clocks, so that its net is buffered within the 1.000 ns period and its loads
and the shift paths get hold repair. ``scan_mode`` is static during test, so
it is held in both modes.
``res_ready`` is not registered, because a valid source must see ready at
the transfer edge. It reaches the result FIFO's read pointer, its entry
clock-gate enables and its output register (section 2.1). Every input is
driven by ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

The mean ``clk`` arrival at the registers must stay within 8 ps of release
1.2's, which was 299.8 ps at SS and 178.8 ps at FF (run R13). A chip built
for release 1.2 balances its boundary flops to that arrival, and the
smallest port hold margin at FF was +13.4 ps in R13, so a larger move can
fail hold at the chip. If the arrival moves further, the integration notes
give the difference that the chip must re-balance.

Two internal paths are held to one cycle: the accumulate loop, and the
register-file read from the address flop through the write-through bypass to
the lane operand flop. The clock crossings carry ``set_max_delay
-ignore_clock_latency`` of one destination period with ``set_false_path
-hold``. The synchronizers bound the delay, so no other exception is needed.

Cells are LVT first, with SLVT on at most 25% of the cells.

9.1 Hold margins before routing
-------------------------------

Hold is repaired after the clock tree and after global routing, on wires
estimated from the placement and the global route. Routing then moves hold
slack. The shift was measured on the routed design of run R06 by timing every
endpoint once on the global-route estimate and once on extracted wires
(``scripts/hold_shift.tcl`` and ``scripts/hold_shift.py``). The table below
gives it for the endpoints whose estimated slack was under 50 ps, by path
class, as extracted minus estimated slack.

==========================  ======  =====  ======  ======  ======
path class                  corner  count  worst   1%      median
==========================  ======  =====  ======  ======  ======
register, same leaf         FF      1185    -7.0    -3.2    -1.3
register, same leaf (SI)    FF      5010   -11.1    -4.1    -0.6
register, other leaf        FF      3106   -16.1   -11.4    -1.3
register, other leaf        SS       718   -17.1   -12.3    -2.2
register, other leaf (SI)   FF      2943   -19.1    -6.2    -0.6
SRAM input                  FF       784   -21.9    -8.6    -1.2
data input port             SS       104   -10.2    -7.1    +5.2
scan chain head (SI)        SS         7   -30.8   -30.6    -8.4
scan chain head (SI)        FF        11   -21.6   -21.1    -7.1
==========================  ======  =====  ======  ======  ======

Between registers the shift follows the clock leaves, which are estimated
with the same wire model as the data. It is small on one leaf and up to
19 ps across leaves. The scan chain heads move most. Each is reached from
its port over a long wire that the estimate makes slower than extraction
does, so the data arrives earlier once routed.

The margins are set from these figures. After routing, the ECO repairs hold
to 10 ps, which is kept for flat timing at the chip (up to 6 ps worse inside
a block). Before routing, hold is repaired to 15 ps. Pooled over every class
but the chain heads, 2% of the endpoints lost more than 6.3 ps and 1% more
than 8.2 ps. Replayed on the R06 endpoints, 15 ps raises 1,900 endpoints and
leaves about 50 between 0 and 10 ps for the ECO, none below 0, while 20 ps
would raise 6,900 to spare the ECO about 45 endpoints. The scan chain heads
get 30 ps more (45 ps), which covers their worst shift. The margins stand in ``flow/margins.mk``.

9.2 Slew and capacitance after routing
--------------------------------------

The limits are the Liberty ones: 320 ps of transition on every pin and the
cells' output capacitance, at every corner. Up to R09 the flow repaired both
with no margin on estimated wires, at placement and after global routing.
On the extracted route of R08, 71 pins stood over 320 ps at SS, worst
371 ps (16% over). 64 were loads of one net, an ``INVx8`` with 109
loads in the result queue's write-back buffer, which the estimate had put
under the limit. The rest were on scan port nets, where a south-edge pin
lies far from its port buffer.

The post-route ECO (``flow/scripts/eco.tcl``) therefore repairs slew and
capacitance on the extracted route before it repairs timing, with a margin
of 20%: every net over 256 ps or 80% of its capacitance limit is buffered or
its driver resized, on estimated wires for the new nets, and only the
changed nets are routed again. 20% covers the 16% that the estimate missed
by on R08. On R08's routed database it found 19 nets, resized 5 cells and
added 15 buffers; the extracted route after the ECO had no pin over either
limit (run R09).

From R10 on, the flow's own repairs carry the same 20% margin
(``SLEW_MARGIN`` and ``CAP_MARGIN`` in ``flow/margins.mk``), so that the
estimate's error of up to 16% stays under the limit and the ECO finds few
pins or none to repair. The ECO keeps its margin for what routing still
moves.

The ECO routes only the nets whose pins changed and holds every other
net's wires as obstructions while the router runs. The router does not
keep every spacing rule against held wires (R10 failed sign-off on five
corner-spacing markers at pin accesses next to held vias), so a spacing
repair follows: the router's rule check, in a session of its own, over
each routed net's window, and a round that routes both nets of each marker
again, until the check passes or five rounds have run. The few nets that
share a marker with a changed net are then routed again although their
pins did not change; the wire check names them (run R11).

10. Derived sizes
=================

The core size follows from the frozen netlist. With ``C`` um2 of standard
cells and ``6 x 1404.5`` um2 of SRAM at 50% utilization, the core area is
``2(C + 8427)`` um2 and the width is ``sqrt(1.6 x area)``.

The frozen netlist has ``C`` = 6,025 um2, which gives 28,904 um2. Rounded to
whole rows of 0.270 um and sites of 0.054 um, the outline is given below.

=====  ====================================  ========  =====
box    corners (um)                          area um2  ratio
=====  ====================================  ========  =====
core   (1.026, 1.080) to (217.296, 136.080)  29,196    1.602
die    (0, 0) to (218.323, 137.202)          29,954    1.591
=====  ====================================  ========  =====

The core is 216.270 by 135.000 um and the die 218.323 by 137.202 um. The die
adds a margin of about 1 um for the pins.

11. Lane count
==============

The first synthesis sets ``LANES``. The count nearest the estimate of 52,000
placed cells is chosen, and the record of that synthesis is kept under runs/.

12. Verification
================

The self-checking testbench reads cases written by the reference model from
tests/cases/ and compares every result bit for bit. Its runs cover special
values, random traffic with back-pressure, the ordering hazards, restores
with exponent rises, overflow, 512 interleaved slots, each reset alone, the
register port and the sustained workload.

The sustained workload keeps a 32 by 128 matrix resident in the four banks,
one 32-column chunk each, and streams a series of 128-element vectors against
it. For each vector it loads four vector chunks and runs four DOTs of 32 rows
(zero start and save, two restore and save, restore and finish). The window
runs from ``res_valid`` of the first result of the second vector to that of
the first result of the last vector, with ``res_ready`` held high. Each vector
is 4096 multiply-adds. The figure is

``mac_per_lane_cycle = multiply-adds in the window / (LANES x cycles in the
window)``

and must be at least 1.0.

The project's own scripts measure the latency of section 2 with an internal
probe, flush every scan chain in shift mode, and check in a four-state
simulation that no control output is unknown after reset.

The look-ahead depth and the overflow-raise distance of section 3.4 decide
which small terms are truncated or flushed, and few rows of the other cases
depend on them. For example, a row whose beat 0 is -2^-298 and whose beat 4 is a pair of
products of 2^-176 with opposite signs gives ``0x00000000`` with a look-ahead
of 3 and ``0x80000000`` with 4, because with a look-ahead of 4 the exponent
rises one step earlier, so the small term is shifted instead of flushed and
its sign survives. The case ``lookahead.txt`` therefore holds rows at the edges
of the schedule. At each point the generator tries several random rows and
keeps the first whose result would change with a look-ahead of two or four
beats, or with a raise three or five adds after the overflow test. The rows
cover:

* rises of one to six steps up to four beats ahead, with the example of a
  subnormal product four beats before a cancelling pair,
* restores against rises of zero to six steps in every beat,
* wide exponent spreads with cancelling partners,
* sums that pass ``2^79`` within a row or from a restored state.

The testbench runs these rows unchanged (``make lookahead``). The latency
simulation also queues a restore of a slot directly behind the row that saves
it, so that only the op queue's hold spaces the two, and checks the restored
value.
