Sign-off of release 1.2
=======================

Release 1.2 is the database that a clean checkout rebuilds. It follows the
findings of *Rebuild of release 1.1*: the floorplan's pins in name order, the
thread count fixed at 13 and held in every stage's hash, the ``reg_clk`` chain
of ``BUFx12f`` balanced at SS and FF, the scan chains in tree order, one buffer
of useful skew for the worst setup captures, and a repair stage that leaves
shared clock cells alone and holds the ``clk`` spread at SS and FF. Figures
through an SRAM rest on its typical-only view and are estimates, and so are
power and IR drop.

The build
---------

``make signoff SIGNOFF_ARGS="--record -j 13"``, with no thread arguments, ran
in a clean clone with an empty build folder on a machine of 15 cores. The
clone was brought forward while the run went on, each time before the stage
whose script had changed, so ``stages_built.txt`` lists the commit checked out
when each stage ended::

    synth .. place       threads 13 commit 57db761
    cts                  threads 13 commit 801b467
    global_route         threads 13 commit 2edf655
    detailed_route .. finish, gds   threads 13 commit a31fdd3

Each stage's inputs at those commits equal their inputs at a31fdd3. The
record's commit 28110ad adds only ``runs/signoff.csv`` and
``runs/stage_checksums.txt``, and ``make signoff`` with no arguments on that
commit in the same clone rebuilt no stage, so the hashes of every stage agreed
with the committed scripts.

A second clean clone built from empty at the same time. ``make
compare-checksums`` in it, against the committed ``runs/stage_checksums.txt``,
found every stage through global routing byte-equal::

    same    synth.v
    same    scan.odb
    same    floorplan.odb
    same    pdn.odb
    same    global_place.odb
    same    place.odb
    same    cts.odb
    same    global_route.odb
    MISSING detailed_route.odb
    the build differs from runs/stage_checksums.txt

Its detailed routing waited for the sign-off runs, because the router's
36.6 GB peak does not fit beside a sign-off run (25.3 GB peak) in the
machine's 47 GB. ``make gds`` then finished it, and ``make compare-checksums``
found every database, the DEF and the netlist equal::

    same    detailed_route.odb
    same    eco.odb
    same    final.odb
    same    final.def
    same    final.v
    DIFFERS final.spef
    DIFFERS final.gds

The SPEF differs only in its ``*DATE`` line, and the GDS in 1,140 bytes, the
time stamps that the stream writer puts in the library and cell records. The
two builds are therefore the same layout, but the checksums of those two files
could not match between runs as written.

``scripts/result_checksum.py`` now gives the checksum of every result for
``make stage-checksums`` and ``compare-checksums``. It leaves out the SPEF's
``*DATE`` line and zeroes the 24 bytes of time stamps in each BGNLIB and BGNSTR
record of the GDS, and hashes every other file whole, so the checksums of the
databases, the DEF and the netlist are unchanged. The release's record was
written again from its build folder, which changed only the lines of
``final.spef`` and ``final.gds``, and the second build then matched it in every
result::

    same    final.v
    same    final.spef
    same    final.gds
    every stage result equals runs/stage_checksums.txt

A copy of the second build's GDS with one bit changed outside the time stamps,
and of its SPEF with one capacitance changed, failed the comparison
(``DIFFERS final.spef``, ``DIFFERS final.gds``). Two builds from empty on one
machine at 13 threads thus give the same stage checksums.

The router reached zero violations in its sixth iteration, in 65 minutes::

    [INFO DRT-0199]   Number of violations = 29093.
    [INFO DRT-0199]   Number of violations = 4760.
    [INFO DRT-0199]   Number of violations = 3721.
    [INFO DRT-0199]   Number of violations = 159.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:39:49, elapsed time = 01:05:06, memory = 31467.19 (MB), peak = 36600.88 (MB)

Routing cost 17.6 ps of setup against the global-route estimate, and the
repair stage's Vt swaps took it back::

    eco_before: setup ss -17.6 ps
    eco_before: hold ss -7.9 ps
    eco_before: hold ff -7.0 ps
    eco: 487 cells swapped to regular Vt
    eco: 1 clock cells swapped, 0 cells that clock more than 64 registers left alone
    eco: 0 clock cells swapped for spread, clk registers ss 375.3 to 423.4 ps, spread 48.1 ps; ff 218.6 to 270.4 ps, spread 51.8 ps
    eco: setup ss 1.0 ps
    eco: hold ff 5.0 ps

Verdicts
--------

The record run (2 h 2 min)::

    SIGNOFF PASS semeru_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` with no arguments in the same clone at commit 28110ad, which
rebuilt nothing and compared the committed figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS semeru_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/semeru_ssm.toml --release -j 13`` then ran in the same
clone at commit 28110ad, on the same build folder, under the release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS semeru_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two ``make signoff`` runs ended with the project's own checks passing: the scan shift through
all 16 chains of ``final.v`` (957 cycles at 5 ns, 0 of 16 chains failed), the
four-state reset run (control outputs known for 64 cycles after reset), the
floorplan check on ``eco.odb`` (0 failed) and the clock and SLVT check::

    PASS clk: 13182 registers, insertion 375.3 to 423.4 ps, mean 393.5, skew 48.1 ps
    PASS reg_clk mean insertion +10.2 ps from clk's, within 30 ps
    PASS clk: 13182 registers, insertion 279.7 to 325.0 ps, mean 298.7, skew 45.4 ps
    PASS reg_clk mean insertion +3.8 ps from clk's, within 30 ps
    PASS clk: 13182 registers, insertion 218.6 to 270.4 ps, mean 245.7, skew 51.8 ps
    PASS reg_clk mean insertion -0.2 ps from clk's, within 30 ps
    PASS SLVT 4.6% of 78405 cells, at most 25%

Results
-------

Hold buffers are counted by ``scripts/count_hold_buffers.tcl``, which since
commit 693bfa3 classes paths between the two clocks by the ``reg_clk`` tree;
release 1.1's count is given in the same classes. The rebuild of release 1.1
is the run described in *Rebuild of release 1.1*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Rebuild of release 1.1
     - Release 1.2
   * - Setup slack at SS, TT, FF (ps, ``func``)
     - +2.3, +180.7, +266.5
     - +0.5 at SS
     - +1.0, +197.4, +277.5
   * - Hold slack at SS, TT, FF (ps, both modes)
     - +7.0, +6.0, +5.0
     - +5.2 at FF
     - +5.7, +6.2, +5.0
   * - ``clk`` spread, own check at SS and FF
     - 55.9 and 55.0 ps
     - 43.1 ps at SS
     - 48.1 and 51.8 ps
   * - ``reg_clk`` mean from ``clk``'s, own check at SS, TT, FF
     - -4.3, -14.3, -22.9 ps
     - -26.1 ps
     - +10.2, +3.8, -0.2 ps
   * - Repair-stage swaps: Vt for hold, clock cells for hold, for spread
     - 433, 3, 10
     - 728, 9 of the ``reg_clk`` chain to SLVT
     - 487, 1, 0
   * - Hold buffers: all, scan shift, port, SRAM, between clocks, other
     - 4,239: 1,838, 625, 115, 191, 1,470
     - 3,101
     - 2,124: 266, 611, 34, 104, 1,109
   * - Clock slew at TT (limit 60 ps)
     - 42.1 ps
     -
     - 54.7 ps
   * - Data slew (limit 320 ps)
     - 283.3 ps at SS
     -
     - 309.0 ps at SS, none over
   * - Port-register skew (sign-off, at most 47.2 ps)
     - 18.4 ps
     -
     - 17.1 ps
   * - Placed cells, cell area, SLVT
     - 80,632, 12,225 um^2, 6.6%
     - 77,957, 11,935 um^2
     - 78,405, 12,040 um^2, 4.6%
   * - Wire length, vias
     - 609,597 um, 882,916
     -
     - 618,635 um, 876,896
   * - Power at TT on the workload (estimate)
     - 88.1 mW
     -
     - 88.7 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.21% and 0.89%
     -
     - 1.24% and 0.89%
   * - Router and deck violations
     - 0, 0
     - 0
     - 0, 0 (deck on 125 of 625 windows)
   * - Coverage (lines, branches), mutants (all, control)
     - 99.3%, 99.6%; 96.7%, 100%
     -
     - 99.3%, 99.6%; 96.7%, 100%
   * - Chunk cycles, handoff (bench)
     - 21,504, -9
     - 21,504, -9
     - 21,504, -9

The hold buffers fell by half, nearly all of it on the shift paths, whose
chains now follow the tree, and the two trees agree within 10.2 ps at every
corner. The ``clk`` spread keeps 8 ps of room at FF and 12 ps at SS without
any leaf swap. Setup is no wider: routing took 17.6 ps from the estimate, and
the repair stage stops once setup is met. The worst data slew (309.0 ps) and
the clock slew at TT (54.7 ps) are closer to their limits than in release 1.1.
The port class did not move; its cause is given in *Rebuild of release 1.1*.
