Routing of the rebuilt tree and repair on the routed database
=============================================================

The database of *Clock tree rebuilt from the data flow* was routed in detail
and then repaired by the ``eco`` stage, with the scripts of commit b260b46. The
commands were ``make detailed_route THREADS=14 CPUS=0-13``, then ``make eco``
with the same threads, then ``make gds THREADS=6 CPUS=0-5``. Figures through an
SRAM rest on its typical-only view and are estimates.

Detailed routing
----------------

The router reached zero violations in its seventh iteration, in 83.6 minutes
on 14 threads, with a peak of 36.1 GB, and no antenna violation::

    [INFO DRT-0199]   Number of violations = 24002.
    [INFO DRT-0199]   Number of violations = 3235.
    [INFO DRT-0199]   Number of violations = 2268.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:54:30, elapsed time = 01:23:35, memory = 31716.85 (MB), peak = 36113.10 (MB)
    [INFO ANT-0002] Found 0 net violations.

Repair on the routed database
-----------------------------

The ``eco`` stage extracted the routed wires and timed the block at SS, TT and
FF. Setup was met, and hold missed at 185 endpoints::

    eco_before: setup ss 5.7 ps
    eco_before: hold ss -37.7 ps
    eco_before: hold tt -26.7 ps
    eco_before: hold ff -21.8 ps
    eco_before: 185 hold endpoints, 0 slew and 0 capacitance violations

With the stage's 8 ps margin, hold repair found 447 endpoints below it and
inserted 18 buffers, and the worst endpoint was a scan input::

    0 |  0 |  0 | 0 | +0.0% | -37.714 | -770.681 | u_combine.state_captured[127]_reg/SI
    final | 0 | 18 | 0 | +0.2% | 8.004 | 0.000 | u_wkey_buf.u_macro/wd_in[92]
