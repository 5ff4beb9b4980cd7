======================
Semeru-SSM plan review
======================

The plan was reviewed before design work by working concrete cases through it,
and only faults shown by a failing case were kept. R1 to R10 are the findings of
that review. C1 to C4 are four further faults found on reading the plan, which
were fixed in it in the same way. The plan was corrected for every row before
the RTL was written. A1 and A2 are faults found in the released block, and D1
to D6 are the findings of the same kind of review of the changes that mend
them, worked from the requirements and the changed plan alone. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macros were clocked from the register clock tree. At half rate a
       single port gives one access per two core cycles, so a chunk takes 20,224
       cycles against 12,800.
     - serious
     - The macros and all logic but ``ssm_regs`` run on ``clk``. Each macro
       clock pin is driven from the root buffer of ``clk`` through a buffer
       chain of its own.
     - ``+test=workload`` (chunk time), SRAM clock arrivals in the clock tree
       report of every flow run (*Clock tree rebuilt from the data flow* in the
       run records)
   * - R2
     - Carried block (0, 0) ran ahead of the scores and intra block (0, 0)
       right after them. The intra tile read key 4's score word about 4 cycles
       after the last score tile ended, while that word was written about 12
       cycles after it, so O rows 4 to 7 used stale or unwritten scores.
     - serious
     - The second half of carried block (0, 0) runs between the scores and the
       intra block, and the sequencer holds any read of a state, score or
       weighted-key word with a write pending, checked by an RTL assertion.
     - ``+test=heads`` at both array widths (``make bench`` and ``make
       bench-cols4``), consecutive chunks whose query block 0 scores differ in
       sign
   * - R3
     - One sampled register set served two heads in flight. A one-chunk head
       received while the previous head computed took the other head's shifts
       or length, depending on when the sample was taken.
     - serious
     - Shifts and sequence length are copied into the buffer half when its
       sequence-start beat is accepted, and a register write or register reset
       acts from the next accepted sequence start.
     - ``+test=heads``, ``+test=reg_reset``
   * - R4
     - At 46% utilization W is 222 to 234 um, so 89 to 94 um lie beneath the
       notch, while four upright state macros in facing pairs with 10 um
       channels need 87 um before any halo.
     - serious
     - 2 um back-edge halos, the state row may extend west past the notch line,
       and a script checks that every macro fits before W is locked.
     - ``scripts/check_floorplan`` in CI, the freeze run
   * - R5
     - A clock gate whose enable is low during reset passes no edge, so the
       registers behind it keep random values and a control output can stay
       unknown after reset.
     - moderate
     - The gate wrapper forces its enable on while its domain's synchronized
       reset is asserted.
     - Icarus four-state run after reset
   * - R6
     - A registered ready could be high in the cycle in which the synchronous
       reset suppresses the buffer write, so the sender counted a lost beat.
       Valid outputs and the AXI4-Lite readies behaved alike.
     - moderate
     - Every valid and ready output is gated by the synchronized reset that
       holds its logic.
     - ``+test=core_reset``, ``+test=reg_reset`` (reset in mid-traffic and an
       access in the first cycle after it)
   * - R7
     - With zero decay the increment adds up to 2^27 a chunk, and H passed 2^31
       and wrapped after 16 chunks.
     - moderate
     - The state add saturates at 32 bits in the RTL and the model.
     - ``+test=saturate``, zero decay and full-scale keys and values over more
       than 16 chunks
   * - R8
     - A handoff counter started by the last increment and stopped by the next
       state word ran into the following chunk, because the next tile starts
       before the last one has drained, and it also counted waiting for input.
     - moderate
     - The handoff is the signed difference of the two event cycles within one
       sequence, counted only when the next chunk is already buffered.
     - ``+test=workload`` (handoff), ``+test=starve``
   * - R9
     - The macro input pins need one or two hold buffers each at FF (50 ps hold
       against 34 to 47 ps clock to output), which the cell count left out.
     - minor
     - The buffers are allowed for in the cell count that sets
       ``ARRAY_COLS``.
     - cell count of the first routed run (*Whole sign-off on the routed
       block*), 84,137 cells with 11,134 hold buffers
   * - R10
     - The state words travel about 225 um from the far state macro to the row
       edge, not 150 um as planned.
     - minor
     - Figure corrected. The path still closes at about 450 ps of 913 ps, and
       the route is planned in the inner-corner budget.
     - placed timing report at the slow corner
   * - C1
     - Every later chunk of a sequence used the register copy of whichever
       sequence last loaded that buffer half. Head A (96 tokens, score shift
       20, halves 0, 1, 0) followed by head B (64 tokens, score shift 18,
       halves 1, 0) computed B's second chunk with A's values.
     - serious
     - Every chunk start copies the values of the preceding chunk's half, and a
       sequence start loads them from the registers.
     - ``+test=heads``
   * - C2
     - Output order, ``tuser`` and ``tlast`` were undefined, and the natural
       token order would need 8,192 bits of reorder storage.
     - moderate
     - Block order (query block, feature block, ascending token), ``tuser``
       carries token and feature block, ``tlast`` marks the sequence's final
       beat, and missing tokens get no beats.
     - order checked in every bench run, ``+test=stalls`` under output
       back-pressure
   * - C3
     - The result of a core reset alone in mid-sequence was undefined.
       Accepting a mid-sequence chunk would use a partly updated state, and
       holding ``tready`` low until a sequence start would hang the DMA.
     - moderate
     - After a core reset the input accepts and discards beats until a sequence
       start and reports ``DISCARD``.
     - ``+test=core_reset``, ``+test=tags``
   * - C4
     - Skew between the ``clk`` and ``reg_clk`` ports was covered by no check.
     - moderate
     - At most 20 ps of port skew is a top-level requirement in the integration
       notes, and the constraints add it to the inter-clock setup and hold
       uncertainty in both directions.
     - sign-off timing run
   * - A1
     - Compute read the V buffer in every cycle of the intra and increment
       tiles and Q in every cycle of the score tiles, and a compute read takes
       the single port first. An input write could wait a whole phase (4,096
       cycles of increments at four columns), so a chunk accepted during the
       increments was full only at the last increment tile and started 28
       cycles late (handoff 19, not counted), and an input paced at 87% of a
       period gave chunks 13,759 cycles apart.
     - serious
     - Q and V words hold eight features of two tokens. The input keeps an
       even token's beats in a pair register and writes two words for each
       beat of the odd token, and compute reads Q and V at most on alternate
       cycles of those tiles, so a write waits at most six cycles.
     - ``+test=handoff_late``, ``+test=paced``
   * - A2
     - The synchronizers cleared asynchronously, so ``m_axis_tvalid``,
       ``s_axis_tready`` and the AXI4-Lite readies and valids fell a few gate
       delays after the reset port, between clock edges and untimed.
     - serious
     - Both synchronizer flops are clocked with no asynchronous clear, so each
       domain enters reset at a clock edge and its outputs change only there.
     - ``+test=core_reset_edge``, ``+test=reg_reset_edge``
   * - D1
     - A sequence start that waits for a half in use was described as writing
       its register copy into that half at acceptance, which would change the
       shifts and length of the chunk still computing there.
     - serious
     - The copy is kept in the input at acceptance and written into the half
       when the start is processed, once the half is free (as built).
     - ``+test=heads``
   * - D2
     - A half refilled while its last increment tile drains could hand the
       draining rows the next chunk's first-chunk flag.
     - serious
     - Each tile carries the first-chunk flag in its tag and the increment rows
       take a fixed shift (as built), stated in the plan.
     - ``+test=workload``, ``+test=heads`` (bit-exact over back-to-back chunks)
   * - D3
     - A chunk of one token is full 21 cycles after its fourth decay beat and
       offered 16 cycles later, 37 cycles after that beat, while the prefix
       bank is complete only within 40 cycles.
     - minor
     - None in this change. The pair writes offer such a chunk 8 cycles later
       than before, and the first read of b(31) after the offer was not traced.
       A one-token chunk is always a sequence's last, so only ``SAT_KEY`` and
       ``SAT_UPDATE`` could differ.
     - open
   * - D4
     - An input that delivers each chunk within a period can still miss it,
       since the half must be full 16 cycles before the previous chunk's last
       tile and fills up to nine cycles after the last beat.
     - minor
     - The plan's Cycle budget gives the condition as a period less 26 cycles.
     - ``+test=paced``
   * - D5
     - At power-up the synchronizer and port registers start unknown, so the
       valid and ready outputs are undefined until the second edge of each
       clock with its reset low.
     - moderate
     - The integration notes require the neighbours to be held in reset, or to
       ignore those outputs, until then.
     - the four-state reset run (``make bench-icarus-reset``) for the outputs
       after reset
   * - D6
     - Exact edge counts were given for an asynchronous port, which can fall
       within the first flop's setup window.
     - minor
     - The counts hold for a port that changes at least a setup time before
       an edge, and are one edge later otherwise.
     - none, a statement of the synchronizer's behaviour
