Chunk counter wrap
==================

``CHUNKS`` counts computed chunks in 16 bits and wraps (*Semeru-SSM ports and
registers*, section Registers). The testbench had no run that reached the
wrap, because every chunk runs its full schedule of 21,504 cycles at two
columns. From commit 169af30 the case ``wrap`` sends one 32-token chunk as its
own sequence 65,537 times, through a loop of the testbench's command list, and
checks every output beat of every pass against the reference model's output
for that chunk. After the loop it reads the statistics and expects ``CHUNKS``
to read 1, which a saturating or wider counter would not give.

The run was made with ``make bench-wrap`` (Verilator, one thread, RTL of the
frozen design, commit 169af30). It passed::

    statistics: CHUNKS 1 CHUNK_CYCLES 21513 HANDOFF_CYCLES 0 HANDOFF_VALID 0, worst chunk interval at the ports 21504
    run wrap: 25428356 input beats, 256 output beats, 1409308399 cycles
    BENCH PASS
    - Verilator: $finish at 1s; walltime 18727.190 s; speed 71.205 us/s

The 25,428,356 input beats are 65,537 passes of 388 beats, and every pass
returned the chunk's 256 output beats unchanged (the count shows one pass,
since the expected beats are checked again on every pass). Chunks followed
each other every 21,504 cycles at the ports. The handoff is not counted
because every chunk starts a sequence.

The loop itself was seen to fail once: ``make bench-wrap-bad`` runs the same
case with two passes, which leave ``CHUNKS`` at 2, and the run stops with::

    BENCH FAIL CHUNKS 2, expected 1 (run wrap, cycle 43563, 41080000)

The run took 5 h 12 min on this machine, so it stays out of CI
and of the sign-off bench, whose runs are limited to 40 seconds in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``CHUNKS`` wrap
     - not run
     - 65,537 chunks, reads 1, pass
   * - Cycles simulated
     -
     - 1,409,308,399
