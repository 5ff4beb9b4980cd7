==============================
Semeru-SSM ports and registers
==============================

The block takes a head's Q, K, V and decays on a 128-bit AXI4-Stream input,
returns O on a 128-bit AXI4-Stream output and is programmed through an
AXI4-Lite register port. Both streams run on ``clk``, and the register port runs
on ``reg_clk``. The computation that relates the two streams is specified in
*Semeru-SSM specification*, section Computation.

A transfer on any of the ports takes place at a rising edge of its clock at
which valid and ready are both high. Valid, once raised, is held with stable
payload until the transfer, except when the sender's side is reset.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 1,886 ps, 50% duty cycle, rising edges on every other
       rising edge of ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - input beat
   * - ``s_axis_tuser``
     - in
     - 4
     - ``clk``
     - [1:0] tensor, [2] chunk start, [3] sequence start
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - registered, low while the core is in reset
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - eight INT16 outputs of one token
   * - ``m_axis_tuser``
     - out
     - 8
     - ``clk``
     - [4:0] token within the chunk, [7:5] feature block
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a sequence
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - registered, low while the core is in reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``reg_clk``
     - byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``reg_clk``
     -
   * - ``s_axil_awready``
     - out
     - 1
     - ``reg_clk``
     - low while the registers are in reset
   * - ``s_axil_wdata``
     - in
     - 32
     - ``reg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``reg_clk``
     - byte enables
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``reg_clk``
     -
   * - ``s_axil_wready``
     - out
     - 1
     - ``reg_clk``
     - low while the registers are in reset
   * - ``s_axil_bresp``
     - out
     - 2
     - ``reg_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``reg_clk``
     - low while the registers are in reset
   * - ``s_axil_bready``
     - in
     - 1
     - ``reg_clk``
     -
   * - ``s_axil_araddr``
     - in
     - 8
     - ``reg_clk``
     - byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``reg_clk``
     -
   * - ``s_axil_arready``
     - out
     - 1
     - ``reg_clk``
     - low while the registers are in reset
   * - ``s_axil_rdata``
     - out
     - 32
     - ``reg_clk``
     -
   * - ``s_axil_rresp``
     - out
     - 2
     - ``reg_clk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``reg_clk``
     - low while the registers are in reset
   * - ``s_axil_rready``
     - in
     - 1
     - ``reg_clk``
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, low in the RTL before scan insertion

The module has one parameter, ``ARRAY_COLS`` (2 by default and as delivered,
or 4), which sets the array width and is readable in ``CONFIG``.


Input stream
============

A sequence (one head) of L tokens is sent as ceil(L / 32) chunks. Every chunk
but the last holds 32 tokens, and the last holds n = L - 32 x (chunks before
it). The sequence length L is taken from ``SEQ_LEN`` when the sequence starts.
The state that a sequence's last chunk writes back is never read, because the
next sequence starts from a zero state.

Each chunk is sent as 4 decay beats followed by 4n Q beats, 4n K beats and 4n V
beats, 4 + 12n beats in all. Q, K and V go token by token, with parts 0 to 3 of
each token in order.

.. list-table:: Input beat data
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - ``s_axis_tdata``
   * - decay beat d (0 to 3)
     - bits [16m+15:16m] = a(8d+m), unsigned Q4.12, m = 0 to 7
   * - Q, K or V beat of token t, part p (0 to 3)
     - bits [8i+7:8i] = x[t][16p+i], INT8, i = 0 to 15

Decay values of tokens at or beyond n are ignored, even when they are not zero.

.. list-table:: Input beat tags
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Beat
     - [3] sequence start
     - [2] chunk start
     - [1:0] tensor
     - Beats
   * - decay beat 0 of a sequence's first chunk
     - 1
     - 1
     - 0
     - 1
   * - decay beat 0 of a later chunk
     - 0
     - 1
     - 0
     - 1
   * - decay beats 1 to 3
     - 0
     - 0
     - 0
     - 3
   * - Q
     - 0
     - 0
     - 1
     - 4n
   * - K
     - 0
     - 0
     - 2
     - 4n
   * - V
     - 0
     - 0
     - 3
     - 4n

The block fills its two buffer halves alternately, and a half is filled only
when it is free. A half becomes free once the last tile of the chunk in it has
entered the array. It becomes full, and its chunk is buffered, when the chunk's
last V word has been written. That happens at the latest at the ninth rising
edge of ``clk`` after the acceptance of the chunk's last beat.

The input holds up to two beats in its head and skid registers, and
``s_axis_tready`` is low once both are taken. It is also low while the core is
in reset, and high otherwise. The input processes the beats in the order of
their acceptance, each at the first ``clk`` edge after its acceptance unless it
waits. A beat waits in the head register, and the next beat in the skid
register, while:

- it starts a chunk and the half for that chunk is not free,
- it starts a chunk in a half whose previous chunk was dropped after its fourth
  decay beat, for up to 40 cycles after that beat while the half's prefix bank
  settles,
- a buffer write waits for its macro port, which compute reads take first.

A Q or V beat of an odd token, or of a chunk's last token when that token is
even, writes two buffer words and stays in the head register until the first of
them has been written, so it is processed in two cycles. Every other beat is
processed in one. A buffer write waits for its macro port at most six cycles
at four columns and three at two, and a V write at most one cycle. While a chunk start waits for its half, for example while the older chunk
in that half runs its increments, the chunk start and the beat after it are
accepted before ``s_axis_tready`` falls, and no beat is lost.

When the sequence-start beat is accepted, the input keeps a copy of
``SEQ_LEN`` and the five shifts as the registers hold them in that ``clk``
cycle, even when the beat then waits in the input. The copy is written into the
chunk's half when the beat is processed, once that half is free, so a half
still in use by compute keeps its values. Every later chunk of the
sequence copies the values of the preceding chunk's half. A head therefore
keeps the values that were in the registers when its first beat was accepted.


Tag checks and resynchronization
--------------------------------

The expected tag of every beat follows from the order above, and after the last
chunk of a sequence the next beat must start a new sequence. The input is in
one of two states, RECEIVE or SYNC.

In RECEIVE, a beat whose tag differs from the expected one sets
``STATUS.TAG_ERROR`` and is discarded. The chunk being received is dropped, its
half stays free, and the input enters SYNC. One beat is an exception: a beat
with sequence start 1, chunk start 1 and tensor 0 always starts a new sequence.
If it was not expected it also sets ``TAG_ERROR`` and drops the partly received
chunk.

In SYNC, which is also the state after a core reset, every beat is accepted and
discarded and sets ``STATUS.DISCARD``, also while no half is free, until a beat
with sequence start 1, chunk start 1 and tensor 0 arrives. That beat starts a
new sequence and returns the input to RECEIVE. Like any chunk start, it waits in
the input until its half is free.

A beat sets ``TAG_ERROR`` or ``DISCARD`` at the ``clk`` edge at which the input
processes it. That is the first edge after its acceptance, unless the beat
waits in the head or skid register (see Input stream).

Chunks that were completely buffered before an error are computed and their
output is sent as normal. A sequence abandoned in this way never gets
``m_axis_tlast``.


Output stream
=============

Each chunk of n tokens produces 8n beats. A beat carries eight INT16 outputs of
one token and one feature block:

.. list-table:: Output beat
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Content
   * - ``m_axis_tdata[16f+15:16f]``
     - O[i][8·fb+f], f = 0 to 7
   * - ``m_axis_tuser[4:0]``
     - token i within the chunk
   * - ``m_axis_tuser[7:5]``
     - feature block fb
   * - ``m_axis_tlast``
     - 1 on the last beat of the last chunk of a sequence

The beats of a chunk leave in block order, which is the order the array
produces them and needs no reorder storage:

- for query block qb = 0 to 3,
- for feature block fb = 0 to 7,
- for token i = 8qb to 8qb + 7 with i < n, in ascending order.

No beat is sent for a missing token. ``m_axis_tlast`` is set on the beat with
qb = (n - 1) / 8 (integer division), fb = 7 and i = n - 1 of the sequence's last
chunk. Chunks leave in the order they were received, and the consumer counts
chunks itself.

A stalled output stream holds compute at the next block boundary, and no beat is
lost.


Registers
=========

The registers are reached over AXI4-Lite on ``reg_clk`` with 32-bit data and
byte addresses. The port has no protection signals.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 10 30 10 24

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Domain of the value
   * - 0x00
     - ``CONFIG``
     - RO
     - [3:0] ``ARRAY_COLS``
     - ``ARRAY_COLS``
     - constant
   * - 0x04
     - ``CONTROL``
     - WO
     - [0] ``CLEAR_STATS``
     - 0
     - register
   * - 0x08
     - ``STATUS``
     - mixed
     - [0] ``BUSY`` RO, [1] ``TAG_ERROR`` W1C, [2] ``DISCARD`` W1C,
       [3] ``HANDOFF_VALID`` RO, [9:4] saturation flags W1C
     - 0
     - core
   * - 0x0C
     - ``SEQ_LEN``
     - RW
     - [15:0] tokens in a sequence, 0 meaning 65,536
     - 32
     - register
   * - 0x10
     - ``SHIFT_SCORE``
     - RW
     - [5:0]
     - 0
     - register
   * - 0x14
     - ``SHIFT_KEY``
     - RW
     - [5:0]
     - 0
     - register
   * - 0x18
     - ``SHIFT_STATE``
     - RW
     - [5:0]
     - 0
     - register
   * - 0x1C
     - ``SHIFT_CARRY``
     - RW
     - [5:0]
     - 0
     - register
   * - 0x20
     - ``SHIFT_OUT``
     - RW
     - [5:0]
     - 0
     - register
   * - 0x24
     - ``CHUNK_CYCLES``
     - RO
     - [15:0] worst chunk time, unsigned, saturating at 65,535
     - 0
     - core
   * - 0x28
     - ``HANDOFF_CYCLES``
     - RO
     - [31:0] worst handoff, signed, a 16-bit value sign-extended
     - 0
     - core
   * - 0x2C
     - ``CHUNKS``
     - RO
     - [15:0] chunks computed, wrapping
     - 0
     - core

Unused bits read 0. Values in the core domain are reset by the core reset, and
values in the register domain by the register reset.

The fields are:

- ``CLEAR_STATS``: writing 1 clears ``CHUNK_CYCLES``, ``HANDOFF_CYCLES``,
  ``CHUNKS`` and ``HANDOFF_VALID``. Writing 0 has no effect, and ``CONTROL``
  reads 0.
- ``BUSY``: a buffer half holds a complete chunk, a tile or the state
  write-back of an increment tile is in flight, or the output FIFO is not
  empty. It is set at the latest at the tenth rising edge of ``clk`` after the
  acceptance of a chunk's last beat.
- ``TAG_ERROR``, ``DISCARD``: set by the input as described in Tag checks and
  resynchronization, and cleared by writing 1.
- ``HANDOFF_VALID``: at least one handoff has been counted since the core reset
  or ``CLEAR_STATS``. ``HANDOFF_CYCLES`` reads 0 until then.
- Saturation flags: set when a value of their result
  saturates, as defined in *Semeru-SSM specification*, section Saturation
  flags, and cleared by writing 1 or by the core reset. Nothing else clears
  them, neither ``CLEAR_STATS`` nor the register reset. Bits [7:4] lie in byte
  lane 0 and bits [9:8] in byte lane 1.
- ``SHIFT_*``: the requantization shifts, 0 to 63, whose use is given in
  *Semeru-SSM specification*, section Requantization.
- ``CHUNK_CYCLES``: the largest number of cycles from the first operand of a
  chunk's first tile entering the array to the chunk's last increment value
  leaving it.
- ``HANDOFF_CYCLES``: the largest handoff, as defined in *Semeru-SSM
  specification*, section Handoff. The specification's limit is 11. A chunk
  that is buffered (see Input stream) when the previous chunk's last increment
  tile is issued follows that tile back to back, so every counted handoff is
  -9 cycles at either array width. A longer
  handoff, in which the chunk waited for input, is never counted. With the
  output stream never stalled, the interval between the last output beats of
  two consecutive 32-token chunks of a sequence is the first chunk's time plus
  the handoff between them.
- ``CHUNKS``: incremented when a chunk's last increment value leaves the array.

.. list-table:: Saturation flags in ``STATUS``
   :header-rows: 1
   :widths: 10 22 30 38

   * - Bit
     - Name
     - Result
     - Shift
   * - 4
     - ``SAT_SCORE``
     - S, 16 bits
     - ``SHIFT_SCORE``
   * - 5
     - ``SAT_KEY``
     - Kw, 16 bits
     - ``SHIFT_KEY``
   * - 6
     - ``SAT_STATE``
     - Hq, 16 bits
     - ``SHIFT_STATE``
   * - 7
     - ``SAT_CARRY``
     - Cs, 32 bits
     - ``SHIFT_CARRY``
   * - 8
     - ``SAT_OUT``
     - O, 16 bits
     - ``SHIFT_OUT``
   * - 9
     - ``SAT_UPDATE``
     - H', 32 bits
     - fixed at 16


Register port behaviour
-----------------------

A write request is ``AWVALID`` and ``WVALID`` both high, and a read request is
``ARVALID`` high. A request is seen at a ``reg_clk`` edge only if no response of
its kind was pending before that edge. Its ready rises at that edge
(``AWREADY`` and ``WREADY`` together for a write), and the request is accepted
at the next edge, at which the ready falls again. ``BVALID`` and ``RVALID`` rise
at the edge at which the request is accepted. A request that waits behind a
response is therefore accepted at the second edge after that response's
handshake. One write and one read may be outstanding at a time. A register
holds a written value from the ``reg_clk`` edge at which the write is accepted.

Addresses are decoded on bits [7:2], and bits [1:0] are ignored. A read of an
address above 0x2C returns 0 with SLVERR. A write to such an address is ignored
and answered with SLVERR. A write to a read-only register or bit is ignored and
answered with OKAY. ``WSTRB`` is honoured by byte lane, so a field bit whose
lane strobe is low is left unchanged, and a W1C or ``CLEAR_STATS`` bit takes
effect only with its lane strobe high.

The core domain's values are read directly, and a read returns the value held
before the ``reg_clk`` edge at which the read is accepted. ``TAG_ERROR``,
``DISCARD``, the saturation flags and ``CLEAR_STATS`` reach the core as levels
held for the ``reg_clk`` cycle after the accepted write, which is two ``clk``
cycles.


Resets
======

Each reset is asynchronous at its port and passes through two flops on its own
domain's clock. A domain enters reset at the second rising edge of its clock
after its reset port falls, or at the third when the port falls within a setup
time of the first of those edges, and likewise on release. Every valid and ready output of its ports falls just
after that edge and stays low while the domain is in reset, so a transfer can
still complete at that edge and none completes after it. A valid held by the
block before the reset is withdrawn. Every register of the domain takes its
reset value at the third rising edge. The domain leaves reset at the second
rising edge after the port rises. The clock must run while the reset is held,
and the port must be held low for at least three cycles of its clock.
At power-up the synchronizer and the port registers start in unknown states, so
the valid and ready outputs are undefined until the second rising edge of each
clock with its reset low. The neighbours must be held in reset, or ignore those
outputs, until then.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Both buffer halves become free, tiles in flight are dropped, the output
       FIFO is emptied, ``STATUS`` with its saturation flags and the statistics
       are cleared, and the input
       enters SYNC. ``s_axis_tready`` and ``m_axis_tvalid`` are low. The
       registers keep their values and stay accessible. A read of a core
       value accepted at a ``reg_clk`` edge after the third rising edge of
       ``clk`` after ``rst_n`` falls returns its reset value for as long as the
       core is in reset. An output sequence cut by the reset never gets
       ``m_axis_tlast``.
   * - ``reg_rst_n`` alone
     - ``SEQ_LEN`` and the shifts return to their reset values, and the
       register port's readies and valids are low. A transaction whose
       response has not been taken when the domain enters reset receives none,
       and a write accepted before the reset is overwritten by the reset
       value. The core keeps running with the values already copied
       into its halves, and the reset values take effect from the next accepted
       sequence start. ``STATUS``, its saturation flags included, and the
       statistics are not affected.
   * - both
     - both of the above

After a core reset the input discards beats until a sequence start, because a
chunk of a sequence already in progress would be combined with a state that the
reset left partly updated. Accepting and discarding the beats, rather than
holding ``s_axis_tready`` low, keeps a DMA that is still sending the old head
from stalling the NPU.

A transfer offered in the first cycle after a reset ends completes by the normal
handshake once the block raises its ready. ``s_axis_tready`` rises at the second
rising edge of ``clk`` after ``rst_n`` is deasserted, so a beat already offered
then is accepted at the third. A register request already offered when
``reg_rst_n`` is deasserted is seen at the third rising edge of ``reg_clk``
after the deassertion and accepted at the fourth.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite read and write accepted in one ``reg_clk`` cycle, same address
       or not
     - The read returns the value from before the write.
   * - ``TAG_ERROR`` or ``DISCARD`` cleared by W1C and set by the input
     - A set and a clear in the same ``clk`` cycle leave the bit set. The clear
       acts in both ``clk`` cycles of the ``reg_clk`` cycle after the write, so
       a bit set in the first of them is cleared again in the second, and a bit
       set in the second stays set.
   * - a saturation flag cleared by W1C and set by a saturating value
     - As for ``TAG_ERROR``: a set and a clear in the same ``clk`` cycle leave
       the flag set. The clear acts in both ``clk`` cycles of the ``reg_clk``
       cycle after the write, and a flag is set at the second ``clk`` edge after
       its value leaves the requantizer.
   * - ``CLEAR_STATS`` and a saturation flag
     - The flag is not affected.
   * - ``CLEAR_STATS`` and an update of a statistic or of ``HANDOFF_VALID``
     - The clear wins. It acts in both ``clk`` cycles of the ``reg_clk`` cycle
       after the write, and an update in either of them is lost. ``CHUNKS``
       and ``CHUNK_CYCLES`` are updated in the cycle in which the chunk's last
       increment value leaves the array, ``HANDOFF_CYCLES`` and
       ``HANDOFF_VALID`` in the cycle after the later of the handoff's two
       events. A chunk that ends in the second cycle of the clear is therefore
       not counted, while the handoff that its end completes is.
   * - register write and an accepted sequence-start beat
     - The half copies the value held in the ``clk`` cycle in which the beat is
       accepted. A write accepted at the same edge as the beat acts from the
       next sequence.
   * - register write while a sequence is in flight
     - No effect on that sequence.
   * - register reset and a later sequence start
     - The sequence takes the reset values unless new values are written first.
   * - register reset while a clear level is held
     - The clear, of a saturation flag too, acts in both ``clk`` cycles as
       without the reset. A write is accepted no later than the edge at which
       the register domain enters reset, so its level has ended by the edge at
       which the domain's registers take their reset values.
   * - core reset and ``CLEAR_STATS``
     - The statistics are cleared either way.
   * - input stream write and compute read on a Q, K or V macro
     - The compute read goes first and the write waits, as given in Input
       stream. They never address one word, because they use different
       halves.
   * - input fill and the compute of a half
     - A half is filled only after its chunk's last tile has entered the array.
   * - combine and operand network on a score, weighted-key or state macro
     - Never requested together by the schedule, which an RTL assertion checks.
       The combine's port has priority.
   * - read of a score, weighted-key or state word with a write pending
     - The sequencer holds the read until the write is done.
   * - output FIFO without room for a finished block
     - The block's last intra tile waits, so compute holds and no beat is lost.
   * - sequence-start beat while the previous head computes
     - Both proceed. Each half keeps its own copy of the values, and outputs leave
       in chunk order.
   * - sequence-start beat while a chunk is being received
     - A new sequence starts, ``TAG_ERROR`` is set and the partial chunk is
       dropped.
