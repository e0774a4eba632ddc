.. ==========================================================================
.. interface.rst  Ports, operations, registers and ordering
.. ==========================================================================

====================================
Powassan-DPU Interface Description
====================================

1. Ports
========

Every interface except the register port runs on ``clk``. All transfers use
valid/ready: a word moves at a rising edge of the interface's clock at which
both valid and ready are high. A source must hold valid and the word stable
until the transfer. Every input is captured and every output is driven by a
flop next to its pin.

The ports are listed below.

==================  =====  ======  =====================================
port                dir    width   function
==================  =====  ======  =====================================
``clk``             in     1       main clock, 1.0 GHz (900 MHz in release 1.2)
``rst_n``           in     1       ``clk`` domain reset, active low
``ld_valid``        in     1       operand load word valid
``ld_ready``        out    1       operand load word accepted
``ld_data``         in     128     four FP32 values, value ``i`` in bits
                                   ``32i + 31`` to ``32i``
``op_valid``        in     1       operation valid
``op_ready``        out    1       operation accepted
``op_data``         in     64      operation word (section 2)
``res_valid``       out    1       result valid
``res_ready``       in     1       result accepted
``res_data``        out    48      result word (section 3)
``cfg_clk``         in     1       register port clock, 200 MHz
``cfg_rst_n``       in     1       ``cfg_clk`` domain reset, active low
``cfg_req``         in     1       register request
``cfg_ack``         out    1       register acknowledge
``cfg_write``       in     1       1 for a write, 0 for a read
``cfg_addr``        in     8       register address
``cfg_wdata``       in     32      write data
``cfg_rdata``       out    32      read data, valid while ``cfg_ack`` is high
``scan_en``         in     1       scan shift enable
``scan_mode``       in     1       test mode, holds resets inactive
``scan_in``         in     16      scan chain inputs
``scan_out``        out    16      scan chain outputs
==================  =====  ======  =====================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0.

2. Operations
=============

The operation word carries an opcode in bits 63 to 60. Unlisted opcodes,
0x0 included, are accepted and ignored, and they set ``BAD_OP`` in the status
register.

======  =========  ==========================================================
code    name       effect
======  =========  ==========================================================
0x1     DOT        dot products of bank rows against the register file
0x2     FILL       the next load words write bank rows
0x3     LOADVEC    the next 8 load words replace the register file
======  =========  ==========================================================

The DOT fields are given below. Row ``i`` of a DOT (``i`` = 0 to count - 1)
reads matrix row ``(ROW + i) mod 32`` of bank ``BANK`` and works on slot
``(SLOT + i) mod 512``.

=======  ========  ===========================================================
bits     field     meaning
=======  ========  ===========================================================
59:58    BANK      operand bank
57:53    ROW       first matrix row
52:48    COUNT     number of rows minus 1 (1 to 32 rows)
47:39    SLOT      slot of the first row
38       RESTORE   1: start from the slot's saved state; 0: start from zero
37       SAVE      1: save the state to the slot; 0: finish to the result port
36       WB        1: also write each finished result into the register file
35:31    WBIDX     register-file entry of row 0's result; row ``i`` writes
                   entry ``(WBIDX + i) mod 32``
=======  ========  ===========================================================

WB has no effect on a row that saves. A FILL uses BANK, ROW and COUNT alike,
and its rows wrap modulo 32 in the same way. It takes ``8 x (COUNT + 1)`` load
words, and word ``k`` of matrix row ``r`` holds its elements ``4k`` to
``4k + 3``. A LOADVEC takes 8 load words, and word ``g`` holds entries ``4g``
to ``4g + 3``. Unused bits are ignored.

3. Results
==========

Each finished row gives one result word, in program order.

=======  ========  ==========================================================
bits     field     meaning
=======  ========  ==========================================================
47:39    TAG       slot of the row
38:33    BOUND     log2 of the error bound in ULPs of the value, 0 to 63
32       CANCEL    fewer significant bits than ``CANCEL_BITS`` remained
31:0     VALUE     FP32 result
=======  ========  ==========================================================

A row with SAVE set gives no result word.

A one-row DOT taken by an idle block, with ``res_ready`` high, gives a result
that is transferred at the 26th ``clk`` edge after the edge that transferred
the DOT (the 34th with two lanes), and row ``i`` of a longer DOT follows
``8 x i`` edges later (``16 x i`` with two lanes). The row's final operand
read is made in the cycle that starts at the 11th edge (the 19th with two
lanes). The latency of the specification, section 2, counts the 14 cycles
from there to ``res_valid``, and the result is transferred at the edge that
ends the first cycle of ``res_valid``. The limit of 19 cycles therefore
allows up to 31 edges at the port (39 with two lanes).

4. Registers
============

The registers lie in the ``clk`` domain and are reached through the register
port. A request is a four-phase handshake: the requester raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, waits for
``cfg_ack``, lowers ``cfg_req`` and waits for ``cfg_ack`` to fall before the
next request. ``cfg_rdata`` is valid while ``cfg_ack`` is high. The register
map is given below. Reads of other addresses return 0, and writes to them are
ignored.

=======  ============  ======  ==========  ========================================
addr     name          access  reset       function
=======  ============  ======  ==========  ========================================
0x00     ID            RO      0x44505531  block identifier
0x01     CANCEL_BITS   RW      40          bits 6:0, cancellation threshold. Bits
                                           31:7 read 0, and writes to them are
                                           ignored.
0x02     STATUS        RO/W1C  0           bit 0 IDLE (RO), bit 1 BAD_OP (W1C)
0x03     RESULTS       RO      0           result words delivered, modulo 2^32
0x04     SCRATCH       RW      0           no function
=======  ============  ======  ==========  ========================================

A read returns the register as it stood at one ``clk`` edge between the
request and the acknowledge. A write also returns the register's previous
value on ``cfg_rdata``.

IDLE is 1 when no operation is queued, no row is in flight and the result
queue is empty, so a result waiting at the port with ``res_ready`` low keeps
it at 0. IDLE reads 0 while ``rst_n`` is asserted. A read held through
``rst_n`` returns the reset value 0, and IDLE reads 1 from then on while the
block is idle. An unlisted opcode sets BAD_OP two cycles after its transfer.
A set in the cycle of a write that clears BAD_OP wins.

A row uses the CANCEL_BITS value in force when it is normalized, so a row in
flight during a write can use either value.

5. Ordering
===========

Every outcome is the one that program order gives, where program order is the
order of the operation port. The table below states the outcome wherever two
requests meet on one bank, slot, register-file group or the result queue.

===========================================  ===================================
requests                                     outcome
===========================================  ===================================
FILL of bank b, later DOT of bank b          the DOT reads the filled rows
DOT of bank b, later FILL of bank b          the DOT reads the old rows
FILL or DOT of different banks               the order is free
LOADVEC, later DOT                           every row sees the new vector
DOT, later LOADVEC                           every row sees the old vector
DOT with WB, its own later rows              they see the vector as at issue
DOT with WB, later DOT                       it sees the written results
DOT with WB, later LOADVEC                   the LOADVEC overwrites them
two writes to one entry                      the later one in program order wins
row that saves slot s, later row restoring   it restores the saved state
row that finishes slot s                     the saved state is unchanged
restore of a slot never saved                VALUE, BOUND and CANCEL are
                                             undefined. TAG and the other rows
                                             are not affected.
result words                                 in program order
load words                                   consumed by FILL and LOADVEC in
                                             program order
===========================================  ===================================

``ld_ready`` rises only for load words of a FILL or LOADVEC that has been
transferred, and a FILL's words also wait for the last read of every earlier
DOT of its bank, so a source must not hold an operation back until its load
words are taken.

The result of a row depends only on the operands and on its start state, not
on the timing of the ports. Results are bit-exact against the reference
model.

6. Resets
=========

Each reset affects its own domain only. The table below gives what each
reset does while it is asserted.

=================  ==========================================================
reset              effect
=================  ==========================================================
``rst_n``          ``ld_ready``, ``op_ready`` and ``res_valid`` are low at
                   every edge after the pin asserts. Queued operations, rows
                   in flight and results not yet transferred are discarded,
                   and the registers return to their reset values. A register
                   request that is already acknowledged completes with its
                   data. A new request is held without acknowledge until the
                   reset ends. A request raised before ``rst_n`` asserts and
                   not yet acknowledged either completes with its data from
                   before the reset or is held like a new request.
``cfg_rst_n``      ``cfg_ack`` is low and ``cfg_rdata`` is 0. The datapath and
                   the registers continue. A request in progress is
                   abandoned, and the ``clk`` side completes it without
                   effect on later requests. A request still raised when
                   ``cfg_rst_n`` ends is taken as a new request.
=================  ==========================================================

The bank and partial-sum contents are kept through either reset. A LOADVEC is
copied into the register file before IDLE reads 1, also when no DOT follows
it. The register file is kept too, except that after an ``rst_n`` that falls
after a LOADVEC's transfer and before a STATUS read raised after that transfer
returns IDLE 1, its contents are not defined until the next LOADVEC. Each
reset is released two edges of its clock after the pin rises. A transfer
offered in the first cycle after a reset ends waits, with its valid held, and
is accepted once ready rises. A register request raised in the first
``cfg_clk`` cycle after ``cfg_rst_n`` rises is acknowledged normally.
