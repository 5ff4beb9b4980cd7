========================
Semeru-SSM specification
========================

Semeru-SSM is the prefill engine for chunked linear attention with a scalar
per-token decay in the NPU's language and speech path. The NPU has sixteen of
them. Each engine runs one attention head through a whole prompt in chunks of 32
tokens with head dimension 64, then starts the next head. Q, K and V arrive as
INT8 on a 128-bit input stream together with one log2 decay per token, and the
output O leaves as INT16 on a 128-bit output stream. The block is signed off flat
as ``semeru_ssm`` on ASAP7 at 1.06 GHz, with about 50,000 cells and nine SRAM
macros.

The ports, registers and stream formats are specified in *Semeru-SSM ports and
registers*.


Computation
===========

A chunk holds 32 tokens of q, k and v (64 features each) and 32 decays a(t).
The prefix b(i) is the running sum of the decays inside the chunk, restarted at
every chunk. With H the carried 64 x 64 state, the block computes for each chunk
of a sequence::

    b(i)     = a(0) + a(1) + ... + a(i)
    S[i][j]  = (q(i) . k(j)) * 2^-(b(i) - b(j))      for j <= i, else 0
    O[i]     = S[i] . V  +  2^-b(i) * (q(i) . H)
    H'       = 2^-b(31) * H  +  Kw^T . V
    Kw[j]    = k(j) * 2^-(b(31) - b(j))

H reads as zero in the first chunk of a sequence. The last chunk of a sequence
may hold fewer than 32 tokens. Its missing tokens read as zero in q, k, v and a,
and no output is emitted for them.

The bit-exact form below is the one that the RTL implements and the reference
model (``chunk_forward`` in ``model/ssm_model.py``) computes. Every value in it
is an integer, and a result differing from the model in any bit is an error.


Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Format
     - Notes
   * - q, k, v
     - INT8
     - as received
   * - a(t)
     - unsigned Q4.12, 16 bits
     - as received, zero for missing tokens
   * - b(i)
     - unsigned Q9.12, 21 bits
     - 32 x 65,535 = 2,097,120 < 2^21, so the sum never overflows
   * - D = 2^-x
     - unsigned Q1.16, 17 bits
     - at most 65,536 (1.0)
   * - P (raw score), C (carried), I (intra), dH (increment)
     - signed 32-bit accumulator
     - PE result, never saturated
   * - S (masked score), Kw (weighted key), Hq (requantized state)
     - INT16
     - stored or sent to the row edge
   * - Cs (scaled carried term)
     - INT32
     - kept in the combine's block buffer
   * - H (state)
     - INT32
     - stored in the state macros
   * - O
     - INT16
     - output stream


Power of two
------------

2^-x is formed from a table of 64 entries, T[m] = round(65536 x 2^(-m/64)) for
m = 0 to 63, with T[64] taken as T[0] / 2 = 32,768. The values are fixed by this
specification and typed into the RTL as a case table.

.. list-table:: T[m], Q1.16
   :header-rows: 1
   :stub-columns: 1

   * - m
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 65536
     - 64830
     - 64132
     - 63441
     - 62757
     - 62081
     - 61413
     - 60751
   * - 8
     - 60097
     - 59449
     - 58809
     - 58176
     - 57549
     - 56929
     - 56316
     - 55709
   * - 16
     - 55109
     - 54515
     - 53928
     - 53347
     - 52773
     - 52204
     - 51642
     - 51085
   * - 24
     - 50535
     - 49991
     - 49452
     - 48920
     - 48393
     - 47871
     - 47356
     - 46846
   * - 32
     - 46341
     - 45842
     - 45348
     - 44859
     - 44376
     - 43898
     - 43425
     - 42958
   * - 40
     - 42495
     - 42037
     - 41584
     - 41136
     - 40693
     - 40255
     - 39821
     - 39392
   * - 48
     - 38968
     - 38548
     - 38133
     - 37722
     - 37316
     - 36914
     - 36516
     - 36123
   * - 56
     - 35734
     - 35349
     - 34968
     - 34591
     - 34219
     - 33850
     - 33486
     - 33125

For an argument x of 21 bits (Q9.12, never negative) the integer part
n = x[20:12], the table index m = x[11:6] and the interpolation fraction
l = x[5:0] give::

    D(x) = (T[m] * 64 - (T[m] - T[m+1]) * l) >> (6 + n)

The shift truncates, and D is zero when 6 + n is 23 or more. The interpolated
value before the shift is at most 2^22 and needs 23 unsigned bits. Between
m = 63 and the next octave the interpolation runs towards T[64], which is half
of T[0]. D(0) = 65,536, and D never exceeds it.


Requantization
--------------

Every requantization is rne(x, s), an arithmetic right shift by s (0 to 63)
that rounds half to even, followed by saturation to the signed range of the
target width. rne(x, 0) is x. Each shift comes from its own register, copied
with the chunk's buffer half (see Chunk configuration below).

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - Result
     - Rule
     - Shift
     - Saturation
   * - S[i][j]
     - rne(P[i][j] x D(b(i) - b(j)), s) for j <= i, else 0
     - ``SHIFT_SCORE``
     - 16 bits
   * - Kw[j][e]
     - rne(k[j][e] x D(b(31) - b(j)), s)
     - ``SHIFT_KEY``
     - 16 bits
   * - Hq[e][f]
     - rne(H[e][f], s), zero in a sequence's first chunk
     - ``SHIFT_STATE``
     - 16 bits
   * - Cs[i][f]
     - rne(C[i][f] x D(b(i)), s)
     - ``SHIFT_CARRY``
     - 32 bits
   * - O[i][f]
     - rne(I[i][f] + Cs[i][f], s), the sum taken exactly in 33 bits
     - ``SHIFT_OUT``
     - 16 bits
   * - H'[e][f]
     - rne(H[e][f] x D(b(31)), 16) + dH[e][f], H zero in a first chunk
     - fixed at 16
     - 32 bits

The sums are::

    P[i][j]  = sum over e of q[i][e] * k[j][e]           (64 terms)
    C[i][f]  = sum over e of q[i][e] * Hq[e][f]          (64 terms)
    I[i][f]  = sum over j <= i of S[i][j] * v[j][f]      (up to 32 terms)
    dH[e][f] = sum over j of Kw[j][e] * v[j][f]          (32 terms)

The scaling products are formed in the combine as 32-bit signed by 17-bit
unsigned multiplies (49 bits) and, for the weighted keys, as 8-bit signed by
17-bit unsigned multiplies.


Saturation flags
~~~~~~~~~~~~~~~~

``STATUS`` holds one sticky flag for each result of the table above, so that
the shifts chosen for a head can be checked. A value saturates when rne(x, s)
lies outside the signed range of the result's width before it is
clamped, and any saturating value of a result sets that result's flag. For H'
the range applies to the sum, which is clamped at 32 bits, and a sequence's
last chunk counts too, although its state is never read. Masked scores
(j > i) and the Hq of a sequence's first chunk are zero and never set a flag,
and neither do tokens missing from a short last chunk, whose values are zero.
A value that rounds onto a limit does not saturate (rne(-65537, 1) is -32768),
and one that rounds past it does (rne(65535, 1) is 32768, clamped to 32767).

A value leaves its requantizer at the rising edge of ``clk`` at which the
result register behind the clamp takes it: the combine lane's result register
for S, Cs, O and H', the weighted-key write word for Kw, and the row-edge
register for Hq. Its flag is set at the second rising edge of ``clk`` after that
one, so a read of ``STATUS`` sampled at the third edge or later returns it. The
flags add no stage to the array, the state loop or the handoff.


Accumulator widths and state growth
-----------------------------------

Every PE multiplies an INT16 row operand by an INT8 column operand, so one
product is at most 2^15 x 2^7 = 2^22 in magnitude and fits 24 bits. The
accumulator sums are bounded as follows:

- Scores take q sign-extended to 16 bits, so ``|P| <= 64 x 2^7 x 2^7 = 2^20``.
- The carried term sums 64 products of INT8 by INT16, so ``|C| <= 2^28``.
- The intra term sums at most 32 products of INT16 by INT8, so ``|I| <= 2^27``.
- The increment sums 32 products of INT16 by INT8, so ``|dH| <= 2^27``.

The largest bound, 2^28, leaves three bits of headroom in a 32-bit accumulator,
so the PE never saturates and 32 bits suffice everywhere in the array.

The state is different because it accumulates across chunks. With zero decay
D(b(31)) is 65,536, the decay step returns H unchanged, and H grows by up to
2^27 a chunk. After 16 such chunks it would pass 2^31 and wrap, so the state add
saturates at 32 bits. With decay the state settles near 2^27 / (1 - D(b(31)) /
65536), which stays below 2^31 once D(b(31)) is under 15/16 of full scale, that
is for a chunk's total decay b(31) above about 0.09. Saturation can therefore
occur only in heads with very small decays, and the bench covers that case with
zero decay over more than 16 chunks.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - ``ssm_in_stream``
     - beat decode and tag checks, writes of Q, K and V into the free half of
       their buffers, the pair register that holds an even token of Q or V,
       decays to the prefix unit, the chunk configuration of each half
   * - ``ssm_prefix``
     - decay accumulation into two banks of 32 prefix values (one per half),
       ``ARRAY_COLS`` + 1 power lanes
   * - ``ssm_operand_net``
     - row-edge and column-edge operand paths, corner-turn buffers, state
       requantization to Hq, masking of missing tokens, the weighted-key job's
       K reads
   * - ``ssm_pe_array``, ``ssm_pe``
     - 8 x ``ARRAY_COLS`` output-stationary array with product register,
       single-cycle accumulate and a shadow register per PE for the drain
   * - ``ssm_combine``
     - one lane per array column (32 x 17 multiply, shift, round, saturate),
       8 x 8 block buffer, state update, weighted-key path (eight 8 x 17
       multipliers)
   * - ``ssm_out_stream``
     - output FIFO of 16 beats
   * - ``ssm_sequencer``
     - tile schedule, holds, output credits, chunk and handoff counters
   * - ``ssm_regs``
     - AXI4-Lite slave and registers, the only unit on ``reg_clk``
   * - ``ssm_sram_256x128``
     - wrapper around the kit macro ``fakeram_256x128`` (instance ``u_macro``)
       with a priority port A and a waiting port B
   * - ``ssm_clock_gate``
     - wrapper around the kit's ``ICGx1_ASAP7_75t_L``
   * - ``ssm_reset_sync``
     - two-flop reset synchronizer, asserted and released on the domain's clock

``ARRAY_COLS`` is written C below. It is 2 in the delivered block (see Frozen
outline), and the RTL supports 2 and 4. A block of 8 outputs is covered by
8 / C tiles.


Array and operand network
-------------------------

The row edge (west) of the array carries eight INT16 lanes, broadcast along the
rows, and the column edge (north) carries C INT8 lanes, broadcast along the
columns. The PE registers its 24-bit product at the end of cycle t and adds it
into its accumulator at the end of cycle t + 1. The first operand of a tile
loads the accumulator instead of adding. For a tile whose last operand enters
in cycle t, the shadow registers take the accumulators at the end of cycle
t + 2, and the shadow registers shift south one row a cycle, so the drain
delivers row 7 in cycle t + 3 and row 0 in cycle t + 10, C values a cycle. The
next tile may start in cycle t + 1. The shortest tile has 8 operands, so drains
never overlap.

Each product is computed as a sequence of tiles. In step s of a tile the row
lanes r and the column lanes c carry:

.. list-table::
   :header-rows: 1
   :widths: 16 9 27 22 26

   * - Tile
     - Steps
     - Row lane r (INT16)
     - Column lane c (INT8)
     - Drain row r, lane c
   * - score (qb, kg)
     - 64
     - q[8qb+r][s], sign-extended
     - k[C·kg+c][s]
     - P[8qb+r][C·kg+c]
   * - carried (qb, fb, t)
     - 64
     - Hq[s][8fb+r]
     - q[8qb+C·t+c][s]
     - C[8qb+C·t+c][8fb+r]
   * - intra (qb, fb, t)
     - 8qb+8
     - S[8qb+r][s]
     - v[s][8fb+C·t+c]
     - I[8qb+r][8fb+C·t+c]
   * - increment (g, rb)
     - 32
     - Kw[s][8rb+r]
     - v[s][C·g+c]
     - dH[8rb+r][C·g+c]

Score tiles exist only for kg < (8qb + 8) / C, because tiles wholly above the
diagonal are zero. The intra term stops at the block's last query for the same
reason. Tiles that straddle the diagonal are computed in full and the combine
masks their upper entries to zero.

K is stored as it arrives, 16 features of one token a word. Q and V are stored
with 8 features of two tokens a word, an even token and the odd token after it
(see Memories), so that one read serves two tokens. The score and carried tiles
need one feature of several tokens a cycle, and the corner-turn buffers make
this transposition in registers. In each segment of eight steps the row-edge
buffer loads 8 features of eight queries from four Q words, read on every other
cycle, and the column-edge buffer loads C words in the segment's last C cycles.
These are K words for the scores, and one Q word for each query of the carried
term. Each buffer shifts out one feature a cycle, and both are double-buffered
so that loads hide behind compute. The intra and increment tiles read V on even
steps only, because one word holds the features of the even step's token and of
the odd step's. The mismatch between narrow storage and wider compute formats,
and between stored and needed operand order, is discussed by Slingerland and
Smith, *Measuring the Performance of Multimedia Instruction Sets*, sections 7.1
and 7.2. Krishnan et al., *Design of a 2D DCT/IDCT Application Specific VLIW
Processor Supporting Scaled and Sub-sampled Blocks*, section 3.2, keep their
intermediate values in registers and so avoid a transposition memory, as the
corner-turn buffers do here.

The carried term reads two state words a step (state row s, groups 2fb and
2fb + 1), requantizes them to Hq with the half's ``SHIFT_STATE`` and sends the
eight values to the row edge. Reads of tokens at or beyond the chunk's token
count are forced to zero.

The carried term and the intra term come out transposed against each other.
The combine therefore keeps the 8 x 8 block of Cs for (qb, fb) and adds the
intra term into it before the output shift.

The weighted-key job of a chunk starts when the operand network begins the
chunk's first tile. It reads the half's 128 K words in K-port cycles that tiles
do not use, with at least three free cycles after each read, and the combine
forms two Kw words from each, 256 in all, with D(b(31) - b(j)) from power lane
C.


Prefix unit
-----------

The prefix unit accumulates the four decay beats of a chunk into its half's
bank of 32 values b(0) to b(31), with decays of missing tokens taken as zero.
The bank is complete within 40 cycles of the fourth decay beat. It has C + 1
power lanes, each of which returns D(b(hi) - b(lo)) three cycles after a
request, where lo may also select b = 0. Lanes 0 to C - 1 serve the combine's
lanes, and lane C serves the weighted-key path and the state decay D(b(31)).
The combine latches D(b(31)) before a chunk's increment tiles, because the half
and its bank may be refilled while the last increments drain. For the same
reason each tile carries the first-chunk flag in its tag, and the increment
rows take a fixed shift, so a refill does not reach the rows of a tile that
still drains.


Chunk configuration
-------------------

The input side runs a chunk ahead of compute, so the values that govern a chunk
travel with its buffer half. Each half carries a 38-bit configuration: the
chunk's token count n (1 to 32), first and last chunk of the sequence, and the
five shifts. The input stream loads it from the registers when it accepts a
sequence-start beat, and every later chunk of the sequence copies the
configuration of the preceding chunk's half. Compute, combine and output use
the copy of the half they work on. A register write therefore acts from the
next accepted sequence start, and a head in flight keeps its own values even
when the next head's registers are written while it computes.


Memories
========

Nine single-port macros ``fakeram_256x128`` (256 words of 128 bits, 16.72 um x
84 um, all pins on the left edge on M4) hold the block's data. Each sits inside
``ssm_sram_256x128``, whose port A has priority and whose port B waits for a
grant.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - Instance
     - Contents
     - Address
     - Word
   * - ``u_q_buf``, ``u_v_buf``
     - Q, V of two chunks
     - half x 128 + m x 8 + g, with m = token >> 1 and g = feature >> 3
     - byte n = x[2m][8g + n] and byte 8 + n = x[2m + 1][8g + n], n = 0 to 7
   * - ``u_k_buf``
     - K of two chunks
     - half x 128 + token x 4 + part
     - byte n = k[token][16·part + n]
   * - ``u_score_buf``
     - S of one chunk, transposed
     - qb x 32 + j (128 of 256 words)
     - lane r (16 bits) = S[8qb+r][j]
   * - ``u_wkey_buf``
     - Kw of one chunk
     - j x 8 + rb
     - lane r (16 bits) = Kw[j][8rb+r]
   * - ``u_state0`` to ``u_state3``
     - H, column group g in macro g mod 4
     - (g >> 2) x 64 + e
     - lane c (32 bits) = H[e][4g+c]

The sizes follow from the chunk:

- One chunk of Q (32 tokens of 64 bytes) is 16,384 bits, 128 words. Two chunks
  fill one macro, a half per chunk, so the input fills one half while compute
  reads the other.
- S of one chunk is 32 x 32 INT16. Packed eight queries a word it takes 4 query
  blocks x 32 keys = 128 words. A chunk's scores are written and read inside
  that chunk, so one copy suffices.
- Kw of one chunk is 32 x 64 INT16, exactly 256 words. The next chunk's job
  starts only once the last increment tile has entered the array, so one copy
  suffices here too.
- H is 64 x 64 x 32 bits, 131,072 bits or 1,024 words, in four macros. Spreading
  the 16 column groups round-robin lets the carried term read two macros while
  the state update uses a third.

The port owners are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Macros
     - Port A (priority)
     - Port B
   * - Q, K, V
     - operand network, reads
     - input stream, writes, waiting for the grant
   * - score, weighted key, state
     - combine, writes and the state's read-modify-write reads
     - operand network, reads

The input keeps the four beats of an even token of Q or V in its pair register
and writes no word for them. Each beat of the odd token then writes two words,
one for each feature group of the beat. So does each beat of a chunk's last
token when that token is even, and the odd halves of those words are never
read, because missing tokens are masked. Compute reads V on even steps only, Q
on every other cycle of a score tile and in the last C cycles of each segment
of a carried tile, and K in the last C cycles of each segment of a score tile
and for the weighted-key job. The input's writes take the cycles left free. A
half is full when its chunk's last V word has been written.

A request is taken by the macro at the end of the cycle in which it is
presented, and the read data is valid in the next cycle only, where it must be
captured into a register of the consumer. Address, enable and write data leave
registers. Read data goes straight into a register at its consumer, because
the macro's clock to output is 218 ps in the kit's typical-only view (an
estimate at the slow corner).

The schedule never lets the operand network and the combine meet on a score,
weighted-key or state macro, and an RTL assertion checks that both ports are
never requested together on those six macros. The sequencer also holds any read
of a state, score or weighted-key word that has a write pending, and a second
assertion checks that no such read is issued. At C = 2 a drain row is half a
state word, so the combine reads the word, replaces its half and writes it
whole.


Schedule
========

The sequencer issues tiles back to back, the next tile's first operand entering
in the cycle after the previous tile's last, whenever operands and holds allow.
One chunk runs in this order:

1. carried (0, 0, t) for t < 4 / C, the first half of carried block (0, 0)
2. score (0, kg) for every kg of query block 0
3. carried (0, 0, t) for t >= 4 / C, then intra (0, 0, t) for every t
4. carried (0, fb, every t) and intra (0, fb, every t) for fb = 1 to 7
5. for qb = 1 to 3, score (qb, every kg), then carried (qb, fb, every t) and
   intra (qb, fb, every t) for fb = 0 to 7
6. increment (g, rb), for g = 0 to 64 / C - 1, for rb = 0 to 7

Every block is computed in a short chunk too, with missing tokens read as zero.
Only the output skips them. The next chunk's first tile follows the last
increment tile in the same way once that chunk is buffered.

Carried block (0, 0) is split around the scores of query block 0 for two
reasons. The chunk must start with a carried tile, because the handoff bound
below is measured to the first requantized state word entering the array, and
starting with the scores would add their 128 cycles (at C = 4) to every handoff.
The intra block (0, 0), on the other hand, reads the score words of query block
0 from step 0 on, and the last score tile's words are written only about 12
cycles after that tile ends (8 drain rows, the lane pipeline and the write).
Placing the second half of the carried block between them gives 64 cycles (at
C = 4) for those writes, and the sequencer's score hold covers any remainder.


Holds
-----

The sequencer does not issue a tile until its hold is released:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Tile
     - Released when
   * - first tile of a chunk
     - the chunk's half has been full for 16 cycles, so that the prefix bank of
       a short chunk has finished summing
   * - intra (qb, every fb)
     - every score tile of query block qb of this chunk has been written to the
       score buffer
   * - increment
     - the chunk's weighted-key job is complete
   * - carried (qb, fb) in a chunk that is not a sequence's first
     - the previous chunk's increment tiles for state columns 8fb to 8fb + 7
       have been written back
   * - last intra tile of a block
     - the output FIFO has room for the block's beats

The output FIFO holds 16 beats. The sequencer keeps a credit count for it, the
last intra tile of a block takes one credit for each of the block's beats (at
most 8), and every handshake at the output returns one. A stalled output stream
therefore stops compute at a block boundary, and no beat is ever dropped.


Cycle budget
------------

.. list-table:: Cycles per chunk
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Product
     - Tiles at C = 4
     - Cycles at C = 4
     - Tiles at C = 2
     - Cycles at C = 2
   * - scores
     - 20 x 64
     - 1,280
     - 40 x 64
     - 2,560
   * - carried term
     - 64 x 64
     - 4,096
     - 128 x 64
     - 8,192
   * - intra term
     - 64, 8 to 32 steps
     - 1,280
     - 128, 8 to 32 steps
     - 2,560
   * - increment
     - 128 x 32
     - 4,096
     - 256 x 32
     - 8,192
   * - total
     -
     - 10,752
     -
     - 21,504
   * - bound
     -
     - 12,800
     -
     - 25,600

The bound of 12,800 cycles a chunk applies at four columns and scales inversely
with the column count. The margin of 2,048 cycles at four columns (4,096 at
two) absorbs the holds and the final drain.

The output sends 256 beats for a full chunk, in bursts of up to eight as blocks
finish, and its FIFO holds 16. A consumer that takes one beat every 16 cycles at
four columns, or every 32 at two, keeps the chunk period. A slower consumer
holds compute at block boundaries and lowers the chunk rate, even when it takes
each chunk's beats within a period. At four columns, one beat every 18 cycles
already puts chunks 10,764 cycles apart instead of 10,752.

The input processes a Q or V beat of an odd token in two cycles and every
other beat in one, so a full chunk of 388 beats takes about 516 cycles at full
rate (4 for the decays, 192 for Q, 128 for K and 192 for V), and somewhat more
while compute reads take the macro ports first. A chunk starts back to back
only when its half is full 16 cycles before the previous chunk's last tile
enters the array, and its half is full at most nine cycles after its last beat
is accepted. An input that delivers each chunk within a period less 26 cycles,
counted from the cycle its half becomes free, therefore keeps the period, one
chunk every 10,752 cycles at four columns and every 21,504 at two.

The sustained-workload bench run (``+test=workload``) measures the worst chunk
time at the ports and the worst handoff, and reports them with the column count
as ``FIGURE chunk_cycles``, ``FIGURE handoff_cycles`` and ``FIGURE
array_cols``. Its figures are in the run records (``runs/``).


Handoff
-------

The handoff is the serial step between chunks, from the state increment of one
chunk to the first use of that state in the next.

- Event A of chunk c is the cycle in which the last increment value of chunk c
  leaves the array's drain (row 0 of the chunk's last tile).
- Event B of chunk c + 1 is the cycle in which the first operand of chunk
  c + 1's first tile enters the array. That tile is a carried tile, so its row
  edge carries the first requantized state word.

The handoff is cycle(B) - cycle(A), signed. It is counted only when both chunks
belong to one sequence and chunk c + 1 was buffered, its half full with its last
V word written, when chunk c's last increment tile was issued. Such a chunk
follows that tile back to back, so waiting for input is never counted. The
specification's limit is 11 cycles.

With back-to-back tiles the last increment tile's last operand enters in cycle
t, its row 0 drains in cycle t + 10 and the next chunk's first operand enters in
cycle t + 1, so the handoff is -9. The state words that the first carried tile
needs (columns 0 to 7, groups 0 and 1 at C = 4) were written back more than
3,000 cycles earlier and lie in macros other than the one the last increments
use, so the handoff carries no data dependence. Its margin of 20 cycles is
reserved for pipeline stages that placed timing may add on the state read path,
each of which costs a cycle of handoff directly. ``CHUNK_CYCLES`` counts from
event B of a chunk to its own event A.


Clocks and resets
=================

The block has two clock domains:

- ``clk`` (943 ps) clocks the macros and every unit except ``ssm_regs``.
- ``reg_clk`` (1,886 ps) clocks ``ssm_regs`` and the AXI4-Lite port.

``reg_clk`` is divided synchronously from the source of ``clk`` outside the
block and arrives on its own port, so each clock has exactly one root and
neither domain's reset touches the other's clock. Its rising edges coincide
with every other rising edge of ``clk`` at the ports. The constraints create
both clocks on their ports with that relation, and the two are timed together
as synchronous clocks. There is no asynchronous clock, and no data synchronizer.
The core reads the register values directly, and ``ssm_regs`` reads status and
statistics directly. Write-one-to-clear and ``CLEAR_STATS`` leave ``ssm_regs``
as levels held for one ``reg_clk`` cycle, two ``clk`` cycles.

Each reset (``rst_n`` for the core, ``reg_rst_n`` for the registers, both
active low) is asynchronous at its port and enters its own domain through
``ssm_reset_sync``, two flops on the domain's clock with no asynchronous clear.
The first flop samples the port and the second takes the first, so the
synchronized reset falls just after the second rising edge after the port falls
and rises just after the second rising edge after the port rises. The valid and
ready outputs that it gates therefore change only at clock edges. Every other
register resets synchronously from the synchronized reset of its domain, at the
third edge, so the clock must run while the reset is held. Datapath and buffer
registers carry no reset.

Clock gates are ``ssm_clock_gate`` instances around the kit's
``ICGx1_ASAP7_75t_L`` and serve groups of 32 or more flops that share one load
enable (array accumulators and shadows by row, corner-turn buffers, prefix
banks, configuration copies, block buffers, FIFO storage). Control registers are
never gated. The gate's enable is forced on while its domain's synchronized
reset is asserted, so that the synchronous reset reaches the registers behind
it, and its test enable is ``scan_en``.

Every valid and ready output of a port is gated by the synchronized reset of
the logic behind it, so that no transfer completes while that logic is in
reset. What each reset does at the ports is given in *Semeru-SSM ports and
registers*, section Resets.

The clock tree of ``reg_clk`` is balanced to the insertion delay of ``clk`` at
the registers that exchange data between the domains, at SS and at FF. Its
delay chain is built of the tree's own buffer (``BUFx12f``), whose delay falls
from SS to FF in about the same ratio as that of ``clk``'s tree (0.61 against
0.62), so that the balance holds at both corners.

The macros' clock pins are disconnected before the tree of ``clk`` is built,
because the tree builder would put them on its macro tree with the clock gates,
where their arrivals spread over 100 ps. Once the tree stands, each macro's
clock pin is driven by a buffer of its own at the pin, fed by a chain of
buffers laid along an L from the root buffer of ``clk``. The pins are not hung
on nets of the tree, since the added load would slow every register beneath
them, and one wire from the root to the far macros would take hundreds of
picoseconds. The builder's own delay buffers are taken out of any branch whose
every register arrives more than 15 ps after the 90th percentile of the leaf
groups' mean arrivals, so that no group stays late. Delay buffers then go in
ahead of every leaf driver whose registers
arrive more than 8 ps before the 90th percentile of the leaf groups' mean
arrivals. The macros' chains are balanced to arrive 10 ps before that target,
which eases the hold of the macros' inputs. One more delay buffer goes ahead of
a group that captures the worst setup paths when the paths that it launches can
spare it.


Timing targets
==============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - ``clk``
     - 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with 5% OCV
   * - ``reg_clk``
     - 1,886 ps, synchronous to ``clk``
   * - hold
     - at SS and at FF
   * - uncertainty within a clock
     - 30 ps setup, 8 ps hold
   * - uncertainty between ``clk`` and ``reg_clk``
     - 50 ps setup, 28 ps hold in both directions, which includes the port
       skew allowed in *Semeru-SSM integration notes*, section Clocks and resets
   * - input stream (``s_axis_*``)
     - 380 ps external delay, leaving 533 ps less setup to the first register
   * - output stream (``m_axis_*``)
     - 330 ps external delay, leaving 583 ps from the clock to the port
   * - AXI4-Lite (``s_axil_*``)
     - 940 ps external delay on ``reg_clk``, leaving 916 ps inside the block
   * - scan shift mode
     - both clocks at 5 ns (200 MHz)
   * - SRAM views
     - typical only, timed with an extra 10% derate, so slack through a macro
       is an estimate

No path through the operand network or the state loop carries a timing
exception, and every exception elsewhere has a written reason in the
constraints. The constraints are arranged by mode (``func`` and ``shift``).

The inner corner is the main timing risk. The 128-bit buses of the macros and
both array edges meet there. The state words travel up to about 225 um from the
far state macro to the row edge, which takes about 450 ps of the 913 ps left
after uncertainty. A second register stage is added on a macro path only where
placed timing shows that the wire needs it.


Floorplan
=========

Outline
-------

The block is an L. The NPU's vector unit, which consumes O, fills a notch that
takes the northeast 40% of the width and 45% of the height of a square bounding
box of side W. The die is drawn as a rectilinear outline with rows only inside
the L, whose area is::

    W^2 - 0.4 W x 0.45 W = 0.82 W^2

The nine macros take 9 x 16.72 um x 84 um = 12,640 um^2, and the standard cells
are estimated at 6,000 to 8,000 um^2. At the starting utilization of 46%::

    W = sqrt((12,640 + cell area) / (0.46 x 0.82))

which gives W = 222 um for 6,000 um^2 and W = 234 um for 8,000 um^2.

W is fixed at RTL freeze from the synthesized cell area by this formula, and the
die stays inside that L from then on.

.. list-table:: Frozen outline
   :widths: 30 70

   * - ``ARRAY_COLS``
     - 2 (66,871 synthesized cells, against 93,582 at four columns)
   * - scan-inserted cell area
     - 10,494 um^2
   * - W at RTL freeze
     - 248.40 um, the formula's 247.8 um rounded up to a multiple of 2.16 um
   * - notch
     - 99.36 um by 112.32 um, corner at (149.04, 136.08) um
   * - bounding box
     - 61,702.56 um^2, of which the L holds 50,542.44 um^2
   * - outline limits
     - carried in the specification's limits from the freeze on

The figures come from the freeze run (*RTL freeze* in the run records). The
synthesized area lies above the estimate because the requantization lanes and
the 2^-x units came out larger than the rough count, so W lies above the
estimated range, and the state row fits beneath the notch with room to spare.


Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Contents
   * - west edge
     - ``clk``, ``reg_clk``, both resets, input stream pins (lower half),
       AXI4-Lite pins (upper half)
   * - near the west edge
     - input stream logic, prefix unit, register block
   * - north row of the west arm
     - Q, K, V, score and weighted-key macros, upright, pin edges paired across
       routing channels
   * - south row beneath the notch
     - the four state macros, upright, in two pairs with pin edges facing
       across a channel
   * - inner corner
     - operand network and PE array
   * - between the array, the state row and the notch edge
     - combine and output stream
   * - inner edge beneath the notch
     - output stream pins
   * - south edge, west half
     - scan pins

Macros keep a halo of 2 um at their back edges and a channel of at least 10 um
at their pin edges, with soft placement blockages over the channels. A facing
pair with its two halos is therefore 2 + 16.72 + 10 + 16.72 + 2 = 47.4 um
wide.

The state row needs two pairs, 94.9 um. The width beneath the notch is 0.4 W,
89 um at W = 222 um and 94 um at W = 234 um, so the row is allowed to extend west
past the notch line by up to 6 um. Its height of 84 um leaves 38 to 45 um of the
0.55 W beneath the notch for the combine and the output stream above it.

The north row holds two pairs and a single macro with its own channel and halo,
about 124 um against the west arm's 0.6 W of 133 to 140 um.

The floorplan check (``scripts/check_floorplan``) confirms that every macro
fits with its halos and channels before W is locked at freeze, and in CI holds
the placed design to the utilization, keep-outs, pin sides, macro orientation,
scan chains and routing layers stated here.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Edge
     - Ports
     - Count
   * - west, lower half
     - ``s_axis_*``
     - 134
   * - west, upper half
     - ``s_axil_*``
     - 98
   * - west
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
     - 4
   * - inner edge beneath the notch
     - ``m_axis_*``
     - 139
   * - south, west half
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

The output stream's 139 pins on the 89 to 94 um inner edge need a pitch of
about 0.64 um, well above the vertical layers' track pitch. Pins on a vertical
edge use the horizontal layers M4 and M6, and pins on a horizontal edge the
vertical layers M5 and M7.


Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has:

- M1 and M2 rails along the cell rows,
- M5 and M6 straps over the logic and the macros, which reach the macros'
  supply strips on M4,
- an M8 and M9 mesh, whose M9 straps are the block's supply pins.

Static IR drop must stay within 3% on each rail, taking 4 mW in each macro
(36 mW for the nine) and the logic's power from the workload run's activity.
The block's drop adds to the drop of the levels above it (*Semeru-SSM
integration notes*, section Power).


Implementation
==============

Synthesis and cell count
------------------------

Synthesis maps to LVT cells first. SLVT cells may be used on failing paths for
at most 25% of the cells, for the SoC's leakage budget, and LVT is unrestricted.

A rough count gives 20,000 cells for the array at four columns,
16,000 for the combine, 9,000 for the operand network, 7,000 for the prefix unit
and 6,000 for the rest, about 58,000 in all. The macros have 1,251 input pins
(139 each, clock included), and each of the 1,242 data and control pins needs
one or two hold buffers at FF, because the macro's 50 ps hold exceeds the flops'
clock to output. The count used below adds 1,242 to 2,484 cells for them.

``ARRAY_COLS`` is set after the first synthesis. The first synthesis is run at
both supported widths, and the width whose cell count, with the hold-buffer
allowance, lies nearest 50,000 is kept. The run records (``runs/``) give the
counts and the choice. The cycle bound then follows the chosen width as given
in Cycle budget above.


Scan
----

The design is full scan. The flow's own scripts replace every flop by a scan
flop and stitch 16 chains from ``scan_in[k]`` to ``scan_out[k]``. A chain never
changes clock without a lockup latch. The clock gates' test enable is
``scan_en``, so gated flops shift too. The macros are not in the chains. Their
inputs leave scanned registers and their read data enters scanned registers, so
the logic around them is covered. Chain lengths are given by the scan run in the run records.
