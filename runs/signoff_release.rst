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
