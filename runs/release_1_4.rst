Release 1.4: input writes and reset edges repaired
==================================================

Release 1.4 is a new run to GDS from the RTL. The RTL now holds ECO 1's
saturation flags, which release 1.3 carried only as a patch, and two repairs:
the input's buffer writes are no longer locked out of the Q and V macros for
a whole phase, and both resets enter their domains on clock edges. All runs
below used the flow's 13 threads, from an empty build folder.

Input writes locked out of the V macro
--------------------------------------

Compute read the V macro in every cycle of the intra and increment tiles, and
Q in every cycle of the score tiles. The wrapper gives a compute read the
single port first, so an input write could wait a whole phase, and
``ssm_in_stream`` marked a half full only when the chunk's last V write was
granted. The bench runs written for the two cases failed on the RTL before
the repair (commit d071ac5)::

    handoff_late  handoff 19, not counted (HANDOFF_VALID 0), last beats 10,780 apart at four columns, 21,532 at two
    paced         chunks 13,759 cycles apart at four columns (k = 24), 27,611 at two (k = 49)

The Q and V words now hold eight features of two tokens, the even token in
bits 63:0 and the odd one in bits 127:64. The input keeps the four beats of an
even token in a pair register (512 flops) and writes two words for each beat of
the odd token, or of a last token that is even. The score tiles read Q on even
lanes only, one read feeding two row lanes, and the intra and increment tiles
read V on even steps only, the odd step's features kept from the same read. K
keeps one token a word. A write now waits at most six cycles for its port at
four columns, three at two and one cycle for V (*Semeru-SSM ports and
registers*, Input stream); the bench saw 5, 5 and 1 at four columns.

Reset outputs between clock edges
---------------------------------

``ssm_reset_sync`` cleared both flops on the falling reset, and
``m_axis_tvalid``, ``s_axis_tready`` and the AXI4-Lite readies and valids
follow the synchronized reset through gates, so they fell a few gate delays
after the port, between clock edges and on an untimed arc. The runs
``core_reset_edge`` and ``reg_reset_edge`` saw them change 300 ps and 707 ps
after the clock edge. Both flops are now clocked with no asynchronous clear,
so each domain enters reset at the second edge after its port falls and its
outputs change only at edges. Scan leaves the four synchronizer flops out,
found by name; synthesis names each second stage after the reset net that it
drives (``reset_n_reg``, ``reg_reset_n_reg``), so the scan stage stops unless
it finds all four.

Bench and function checks
-------------------------

``make bench`` passed its 27 runs at two columns (58.3 s) and ``make
bench-cols4`` at four (27.2 s); ``make bench-icarus-reset`` and ``make
bench-negative`` passed. The six older reset runs counted a domain as in reset
from the edge at which its port was low; they now follow the specification's
edges, and the stricter bench fails copies of the RTL whose synchronizer enters
reset one edge late or asynchronously (7 of 8 reset runs each). ``starve`` and
the four-state run read ``STATUS.BUSY`` right after a chunk's last beat, before
it rises; they now wait for the chunk's last output beat. The sign-off
configuration keeps twelve runs in the design file and the rest as an extra
bench. ``signoff run signoff/semeru_ssm.toml --only
lock,design,bench,coverage,mutants`` at commit 724c35e::

    PASS  bench        16 of 16 items passed, 306 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  mutants      2 of 2 items passed, 957 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    figures: bench_chunk_cycles=21504 bench_handoff_cycles=-9 bench_array_cols=2

Clock tree: a late branch
-------------------------

Synthesis gave 69,398 cells (22,283.9 um^2) against release 1.2's 67,008 and
ECO 1's patched copy's 67,717, and scan swapped 13,892 flops. The first build's tree brought the output
stream's port registers in 52 ps after the mean::

    arrival clk      13799 pins   327.0 to  446.3 ps  mean  369.8  spread 119.3
    arrival clk      13808 pins   379.1 to  454.3 ps  mean  401.2  spread  75.2

Their branch runs through four of the builder's delay buffers ahead of the
output stream's clock gates (``delaybuf_9_clk`` to ``delaybuf_3_clk``), and
the leaf balancing only delays early groups. Sign-off allows the registers on
port paths 47.2 ps from the mean, and the block's own check 60 ps of spread.
``flow/cts.tcl`` now takes out a builder delay buffer whose every register
arrives more than 15 ps after the 90th percentile of the leaf groups, deepest
first, before the balancing::

    late branches round 0: 2 builder delay buffers taken out
    late branches round 1: 1 builder delay buffers taken out
    arrival clk      13808 pins   335.9 to  414.3 ps  mean  377.3  spread  78.4
    leaf groups balanced with 2133 delay buffers
    arrival clk      13808 pins   379.1 to  424.3 ps  mean  400.7  spread  45.2

The repair after the tree met setup (+0.3 ps) with 1,086 hold buffers, 334
fewer than with the late branch, and global routing had no overflow and met
setup (+0.1 ps) with 723 more.

On the placed database, ``scripts/check_floorplan.tcl`` passed (0 failed, chains
of 868 to 869 flops) and ``signoff run signoff/semeru_ssm.toml --early
build/flow/global_place.odb`` gave::

    PASS  placement    2 of 2 items passed, 26 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 303 s
    PASS  sdc          21 of 21 items passed, 303 s
    figures: timed_endpoints=58838 exceptions=6 excepted_endpoints=8 max_delays_ns=0.943

At FF, the clock check on the globally routed database passed: ``clk`` 212.1
to 262.5 ps over its registers (50.4 ps of spread), ``reg_clk`` -9.5 ps from
``clk``'s mean, SLVT 5.6% of 79,258 cells. That database is a second build of
the stage: a check started while the stage was writing its result deleted the
first one, and the stage built again gave the same content, since the hash of
detailed routing's inputs did not change.

Detailed routing
----------------

The router reached zero violations in its eighth iteration, in 2 h 52 min
(release 1.2's took 65 min, with 29,093, 4,760 and 3,721 violations after its
first three iterations)::

    [INFO DRT-0199]   Number of violations = 31746.
    [INFO DRT-0199]   Number of violations = 5463.
    [INFO DRT-0199]   Number of violations = 3969.
    [INFO DRT-0199]   Number of violations = 281.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 32:49:31, elapsed time = 02:52:13, memory = 31841.80 (MB), peak = 36548.45 (MB)
    [INFO ANT-0001] Found 0 pin violations.

Repair on the routed database
-----------------------------

The repair stage read the extracted parasitics and mended setup and hold by
Vt swaps alone, with no cell added and no wire changed::

    eco_before: setup ss -4.6 ps
    eco_before: hold ff -7.7 ps
    eco: setup round 1, 31 of 48 cells on long paths swapped to a faster Vt
    eco: 345 cells swapped to regular Vt
    eco: 4 clock cells swapped, 11 cells that clock more than 64 registers left alone
    eco: 0 clock cells swapped for spread, clk registers ss 364.7 to 414.0 ps, spread 49.4 ps; ff 209.3 to 259.7 ps, spread 50.4 ps
    eco: setup ss 4.8 ps
    eco: hold ss 10.6 ps
    eco: hold tt 6.7 ps
    eco: hold ff 4.0 ps
    eco: 0 hold endpoints, 0 slew and 0 capacitance violations

Finishing and the GDS followed (design area 25,121 um^2).

Sign-off
--------

``signoff run signoff/semeru_ssm.toml --record -j 13`` on that build::

    PASS  slack        36 of 36 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 1889 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2434 s
    figures: bench_chunk_cycles=21504 bench_handoff_cycles=-9 bench_array_cols=2 synth_cells=69389 die_area_um2=61703 core_area_um2=59575 cell_area_um2=12301 wire_length_um=6.416e+05 power_mw=88.513 period_ns=0.943 setup_slack_ns=0.004829 hold_slack_ns=0.004249 timed_endpoints=58940 exceptions=6 excepted_endpoints=8 max_delays_ns=0.943 chunk_cycles_at_four_columns=10752
    SIGNOFF PASS semeru_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.8 ps at SS, hold +10.0, +6.6 and +4.2 ps at SS, TT and FF, the
port registers of ``clk`` lie within 26.5 ps of the mean (at most 47.2), the
clock slew at TT is 35.5 ps, the worst data slew 310.3 ps, and the IR drop
1.19% on VDD and 0.89% on VSS (estimates). The routing check found 0
violations, opens and shorts on 79,538 nets. The project's own checks passed
beside it: ``SCAN SHIFT PASS`` (997 cycles at 5 ns, 0 of 16 chains failed),
the four-state reset run, ``check_floorplan: 0 failed`` on ``eco.odb``, and the
clock check at SS, TT and FF::

    PASS clk: 13808 registers, insertion 364.7 to 414.0 ps, mean 387.7, skew 49.4 ps
    PASS reg_clk mean insertion +0.3 ps from clk's, within 30 ps
    PASS clk: 13808 registers, insertion 266.5 to 314.5 ps, mean 296.2, skew 48.0 ps
    PASS reg_clk mean insertion -5.7 ps from clk's, within 30 ps
    PASS clk: 13808 registers, insertion 209.3 to 259.7 ps, mean 244.7, skew 50.4 ps
    PASS reg_clk mean insertion -9.0 ps from clk's, within 30 ps
    PASS SLVT 5.7% of 79258 cells, at most 25%

Release bars
------------

``signoff run signoff/semeru_ssm.toml --release -j 12`` ran on the same build
folder at commit 116a154, whose stage inputs equal those of the build, in
1 h 1 min::

    PASS  bench        16 of 16 items passed, 145 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  rtl          7 of 7 items passed, 2787 s
            note: not a full proof: 356 of 43138 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2941 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 3509 s
    PASS  routing      6 of 6 items passed, 3663 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS semeru_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +4.8, +184.7 and +266.3 ps at SS, TT and FF, hold +10.0, +6.6 and
+4.2 ps, the port-register skew 26.5 ps at SS (limit 47.2), the clock slew
35.5 ps at TT, the data slew 310.3 ps at SS, the IR drop 1.19% and 0.89%, and
the power 88.5 mW at TT, the same as in the record run wherever it gave the
figure. Coverage is 99.3% of lines and 99.6% of
branches, and 26 of 30 mutants and 20 of 20 in control logic are caught.

The four survivors are::

    survivor 2 (all): rtl/ssm_weighted_key.v:364: bit 5 of 'product[22:15] & from_shift' stuck at 0
    survivor 17 (all): rtl/ssm_weighted_key.v:391: u_combine.u_weighted_key.product_valid stuck at 1
    survivor 26 (all): rtl/ssm_sequencer.v:329: (...).u_high_gate.reset_n stuck at 1 in '!reset_n', in the logic of u_sequencer.chunk_total
    survivor 29 (all): rtl/ssm_operand_net.v:185: u_operand_net.key_job_tokens[2] stuck at 0

At a release only the twelve runs of the design file count. The fifteen runs
of the extra bench were run by hand against the release-bar run's mutated
bench (``+signoff_mutant=N``), and each passes with no mutant on. ``flag_key``
catches survivors 2, 17 and 29 (for 29, ``STATUS still 00000000, waiting for
0020``), ``flag_quiet``, ``flag_strobe``, ``flag_meet`` and
``flag_core_reset`` also catch 17, and ``core_reset`` catches 26. Release 1.2's sign-off caught 29 of 30.

Hand-off views
--------------

``make views`` wrote the views from the build's database and SPEF, one corner
a session, and ``make views-compare`` compared them with the block::

    compare_views timing: PASS, differences: 0
    LEF build/flow/views/semeru_ssm.lef against DEF build/flow/final.def: 410 pins, obstructions on Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, SLVTN, SLVTP, nwell, pwell
    compare_views layout: PASS, differences: 0

The largest difference in port slack between the models and the block is
1.68 ps (``scan_out[0]`` hold at SS), and 0.01 ps on any input. ``make
views-margins`` and ``make views-boundary`` gave the figures of the
integration notes, among them a worst hold margin of 2.8 ps at FF in
``shift`` (``scan_in[0]``) and of 9.7 ps on a functional input
(``s_axil_awvalid`` at FF).

Stage checksums
---------------

``make stage-checksums`` on the build wrote ``runs/stage_checksums.txt``.
The GDS had been streamed again by ``make views``, since its rule follows file
dates and the checkout was new; its checksum, which leaves out the time
stamps, equals the one taken before.

Second build
------------

A clean clone of commit 116a154 was built to GDS from an empty folder (``make
gds``, 13 threads on cores 0 to 12), beside the release-bar run for its first
hour. ``make compare-checksums`` against ``runs/stage_checksums.txt``::

    same    synth.v
    ...
    same    detailed_route.odb
    same    eco.odb
    same    final.odb
    same    final.def
    same    final.v
    same    final.spef
    same    final.gds
    every stage result equals /work/main/runs/stage_checksums.txt

The build took 5 h 19 min. Its router gave the same violation counts in every
iteration and took 2 h 59 min (34 CPU hours), against 2 h 52 min (33 CPU hours)
in the first build, so routing time is the router's work, not the load of the
machine. Release 1.2's router took 65 min and 13 CPU hours; the cause of the
difference was not traced.

What was not run on release 1.4: ``make bench-wrap`` (the ``CHUNKS`` wrap, about
five hours), and the design-rule deck on other windows than the default draw.

``.ci/run`` on a clean clone with an empty home passed at commit 6a89c65 (5
passed, 0 failed, about 17 minutes) and at commit 374fde3 (5 passed, 0 failed,
about 19 minutes, flow 915 s, function checks 1090 s).

