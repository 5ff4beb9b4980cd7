======================
Semeru-SSM plan review
======================

The plan was reviewed before design work by working concrete cases through it,
and only faults shown by a failing case were kept. R1 to R10 are the findings of
that review. C1 to C4 are four further faults found on reading the plan, which
were fixed in it in the same way. The plan was corrected for every row before
the RTL was written. Bench runs are named by their ``+test`` argument.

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
