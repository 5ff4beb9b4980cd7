Sign-off of release 1.0
=======================

The flow was rebuilt from an empty build folder on a machine of 15 cores, with
the scripts of commit 58e7d97 for synthesis to detailed routing (*Global route
with split clock leaves and split slow nets*). Synthesis to the clock tree ran
with ``make cts THREADS=12 CPUS=0-11``, global routing with ``THREADS=10
CPUS=0-9``, and detailed routing, the repair stage and the finish with ``make
gds THREADS=13 CPUS=0-12``. Sign-off ran on a clean clone whose build folder
was copied from that build, so that ``make signoff`` found every stage up to
date and rebuilt nothing. Figures through an SRAM rest on its typical-only
view and are estimates, and so are power and IR drop.

Detailed routing
----------------

The router reached zero violations in its sixth iteration, in 74 minutes on 13
threads with a peak of 35.4 GB, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 29225.
    [INFO DRT-0199]   Number of violations = 4797.
    [INFO DRT-0199]   Number of violations = 3557.
    [INFO DRT-0199]   Number of violations = 126.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:56:22, elapsed time = 01:14:06, memory = 31016.92 (MB), peak = 35404.65 (MB)
    [INFO ANT-0002] Found 0 net violations.

Repair by Vt swap, and the slew it left
---------------------------------------

The repair stage extracted the routed wires and found setup met, hold short at
all three corners and four pins over the slew limit. Its Vt swaps mended hold
and three of the slew misses::

    eco_before: setup ss 5.1 ps
    eco_before: hold ss -18.9 ps
    eco_before: hold tt -6.0 ps
    eco_before: hold ff -7.0 ps
    eco_before: 56 hold endpoints, 4 slew and 0 capacitance violations
    eco: 556 cells swapped to regular Vt
    eco: 9 clock cells swapped
    eco: setup ss 5.1 ps
    eco: hold ss 4.6 ps
    eco: hold tt 8.0 ps
    eco: hold ff 5.1 ps
    eco: 0 hold endpoints, 1 slew and 0 capacitance violations

Sign-off of that database (``make signoff THREADS=13 CPUS=0-12
SIGNOFF_ARGS="--record -j 13"``, 29 minutes) passed every check except one
slew item and the pending rows of the first release candidate, under which
nothing failed any more::

    SIGNOFF FAIL semeru_ssm (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 1 pins over; worst slew_split_18/A 0.321 ns (at most 0.32)

The netlist was proved equal to the synthesized netlist and to the RTL, the
bench passed on the final netlist, clock slew at TT was at most 38.0 ps, and
the project's own checks passed. The one pin over the limit is the input of a
copy that the slew split at global route placed 73 um from its original
(``slew_split_18``, a ``BUFx2``). Both take their input from
``state_wdata[2]_reg``, an ``SDFHx1`` that the repair had already swapped to
SLVT, so the copy lengthened the flop's own net to 25.9 fF of wire. Swapping
the net's three loads to regular Vt lowered the slew by 0.4 ps only, in a
session outside ``make``. The pending rows were removed, and the repair stage
now adds cells for outright misses by default (``ECO_ADD_CELLS=1``).

Buffered repair on the routed database
--------------------------------------

The repair stage was then run with ``ECO_ADD_CELLS=1`` on the same routed
database (``make gds THREADS=14 CPUS=0-13``). After the same Vt swaps,
``repair_design`` buffered the slow pin's net and five others that its own
estimate judged over the limit, and the stage unrouted the 12 nets that the
new cells touched::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    eco: 6 new cells, 12 nets changed, 6 wires removed

The router's first attempt stopped on a scan enable pin beside a new cell,
which the stage unrouted before starting again::

    [ERROR DRT-1231] Pin u_prefix.bank\[1241\]_reg/SE does not have access point
    eco: unrouting net18079 for u_prefix.bank\[1241\]_reg/SE

The second attempt passed over the whole die and found metal spacing
violations on M1 and M2 far from the new cells, which its first optimization
iteration barely reduced::

    [INFO DRT-0199]   Number of violations = 1988.
    Viol/Layer          M1     M2     M3     M4     M6
    Metal Spacing      752   1143      8      0      2
    Short                0      9     22      1     14
    [INFO DRT-0199]   Number of violations = 1906.

Each iteration took about 15 minutes on 14 threads at 38 GB, so the run was
stopped in the third. The violations lie across the die, while only 12 nets
were changed; their cause has not been traced. The Vt swaps themselves keep
every pin in place, and the routed database without the buffered repair
passes the routing check and the deck on its judged windows. The default of the stage stays without
added cells, and the release was signed off on the database of the Vt swaps.

Sign-off of the release commit
------------------------------

Commit 7b755af removed the pending rows under which nothing failed and kept
the slew pin. ``make signoff THREADS=13 CPUS=0-12 SIGNOFF_ARGS="--record -j
13"`` on a clean clone of that commit, with the build folder of the runs above,
rebuilt nothing and took 33 minutes for the sign-off command::

    SIGNOFF OPEN semeru_ssm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv`` equal those of the run before. The
project's own checks passed on the same database: the scan shift through all
16 chains of ``final.v`` (957 cycles at 5 ns, 0 of 16 chains failed), the
four-state reset run, the floorplan check on ``eco.odb`` (0 failed) and the
clock and SLVT check at SS, TT and FF. Since an open item fails the release
bars, ``signoff run --release`` was not run, and release 1.0 is the best routed
database, not a signed-off one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First release candidate
     - Release 1.0
   * - Setup slack at SS, TT, FF (ps, ``func``)
     - +7.1, +188.2, +268.8
     - +5.1, +211.6, +289.4
   * - Hold slack at SS, TT, FF (ps, both modes)
     - +5.5, +7.2, +5.1
     - +4.9, +8.0, +5.1
   * - ``clk`` at its registers and SRAMs, own check at SS
     - 412.8 to 461.9 ps, spread 49.1 ps
     - 360.0 to 402.5 ps, spread 42.5 ps
   * - ``reg_clk`` mean from ``clk``'s, own check at SS, TT, FF
     - +4.0, -9.2, -19.3 ps
     - -5.9, -16.7, -25.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 67.7 ps at one pin
     - 38.0 ps
   * - Data slew (limit 320 ps)
     - 393.8 ps at FF, 120 pins over
     - 321 ps at SS, 1 pin over
   * - Port-register skew (sign-off)
     - 21.2 ps
     - 18.2 ps
   * - Function of the final netlist
     - 34 registers differ
     - equal to the synthesized netlist and the RTL, bench passes
   * - Cells placed, hold buffers, SLVT
     - 80,944, 4,044, 5.2%
     - 78,144, 3,296, 5.0%
   * - Cell area, utilization
     - 12,261 um^2, 42.1% of the core
     - 11,968 um^2, 41.6% of the core
   * - Wire length, vias
     - 604,888 um, 856,870
     - 600,243 um, 865,275
   * - Power at TT on the workload
     - not measured
     - 87.8 mW, of which 63.2 mW in the SRAMs (estimate)
   * - IR drop, VDD and VSS
     - not measured
     - 1.23% and 0.89% (estimate)
   * - Router violations, deck violations
     - 0, 0 (deck on 125 of 625 windows)
     - 0, 0 (deck on 125 of 625 windows)
   * - Coverage, lines and branches
     - 99.3%, 99.6%
     - 99.3%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - Chunk cycles, handoff (bench)
     - 21,504, -9
     - 21,504, -9

The repair stage's SLVT swap of two ``reg_clk`` tree buffers for hold moved
``reg_clk`` 25.1 ps ahead of ``clk``'s mean at FF, within the clock check's
30 ps. The hand-off views were built from this database (*Hand-off views
against the block*).

The design-rule deck judges a sample of the die's 625 windows of about 9.9 um
on a side, 125 in each run. The release run drew the default sample. The drc
check was then run again on the same GDS with two further seeds
(``signoff run signoff/semeru_ssm.toml --only drc --seed N --out
build/signoff_drcN -j 14``), each on another 125 windows, and found no
violation::

    seed 2: PASS  drc          3 of 3 items passed, 491 s
            note: 60047 markers lie in 19 rules that stock blocks break too, and are not judged
    seed 3: PASS  drc          3 of 3 items passed, 485 s
            note: 60752 markers lie in 18 rules that stock blocks break too, and are not judged

So 375 window draws have been judged, at most 60% of the die; how far the
three samples overlap is not reported by the check and was not counted.

Not run: ``signoff run --release``, and a detailed route
of the slew split's fix, which needs global routing and detailed routing again
(about two hours on this machine).
