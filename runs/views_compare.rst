Hand-off views against the block
================================

The views of release 1.2 were built from the database and SPEF of *Sign-off of
release 1.2* (commit 28110ad), in the clone whose build folder that run had
built from empty, with ``make views views-compare picture`` and then ``make
views-margins views-boundary views-compare-bad``, at the flow's 13 threads.
Each Liberty view comes from a session of its own corner, SS or FF, with the
extracted SPEF, ideal clock edges and without the ports' driving cells and
loads. Figures through an SRAM rest on its typical-only view and are
estimates; no port path passes through an SRAM.

Every port arc of the views is within 4.7 ps of the block's own timing at the
same corner, against a tolerance of 5 ps::

    ss      m_axis outputs  setup  276   +1.71     m_axis_tvalid rise      ok
    ss      scan_out        setup  32    +3.44     scan_out[4] rise        ok
    ff      m_axis outputs  setup  276   +1.53     m_axis_tvalid fall      ok
    ff      scan_out        setup  32    +4.66     scan_out[4] fall        ok
    slack of the view minus slack of the block, tolerance 5.0 ps
    compare_views timing: PASS, differences: 0

The inputs agree within 0.01 ps. The outputs differ by up to 4.7 ps, since the
model tables the clock-to-output arc by load while the block times the 5 fF
load directly. The LEF matches the DEF on all 410 pins, with the signal pins
on M4 along the west edge and on M5 along the inner and south edges, the VDD
and VSS straps as pins on M8 and M9, and obstructions on M1 to M7 only::

    LEF build/flow/views/semeru_ssm.lef against DEF build/flow/final.def: 410 pins, obstructions on Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, ...
    compare_views layout: PASS, differences: 0

Under the block's own constraints every port meets hold at SS and FF in both
modes. The smallest margins are on the scan inputs' first flops in ``func``,
5.7 ps on ``scan_in[7]`` at SS and 5.1 ps on ``scan_in[6]`` at FF, and on the
register bus inputs at FF, 8.8 ps on ``s_axil_awaddr[7]``::

    scan_in hold 5.7 scan_in[7] u_combine.g_lane[1].u_lane.g_booth[4].high_reg/SI
    scan_in hold 5.1 scan_in[6] u_combine.g_lane[1].u_lane.g_booth[1].middle_reg/SI
    s_axil_inputs hold 8.8 s_axil_awaddr[7] clear_stats_reg/D

The clock pins load the top with 2.4 fF at SS and 2.9 fF at FF, since each
clock enters through one root buffer at the west edge. The models' clock tree
arcs run from 320 to 388 ps at SS and 196 to 250 ps at FF for ``clk``. These
and the boundary tables of the integration notes come from ``make
views-boundary`` (``scripts/liberty_boundary.py``: setup and hold constraints
at their largest value, clock-to-output at 5 fF, latest from the late model
and earliest from the early one)::

    inputs (ps): setup SS, hold SS, setup FF, hold FF
    s_axis inputs: 62.9, 244.2, -0.8, 171.4
    scan_in: -142.3, 285.1, -78.2, 179.4
    clock to output at 5 fF (ps): latest SS, earliest SS, latest FF, earliest FF
    m_axis outputs: 640.3, 437.4, 407.1, 265.8

``make views-compare-bad`` then rejected a LEF with ``m_axis_tdata[5]`` moved
by 1 um and the FF views compared against the block at SS::

    FAIL ss m_axis_tdata[0] rise setup: view 646.78 ps, block 442.34 ps, off by +204.44 ps
    compare_views timing: FAIL, differences: 1520
    moved pin and swapped corner rejected

The worst output difference, 4.66 ps on ``scan_out[4]`` at FF, is within
0.34 ps of the tolerance. Not run: a comparison at TT, for which no view is
written.
