Hand-off views against the block
================================

The views of release 1.1 were built from the database and SPEF of *Sign-off of
release 1.1* (commit e67f86f), in a clean clone with a copy of that run's build
folder, with ``make views views-compare views-margins views-boundary THREADS=2
CPUS=13-14``. Each Liberty view comes from a session of its own corner, SS or
FF, with the extracted SPEF, ideal clock edges and without the ports' driving
cells and loads. Figures through an SRAM rest on its typical-only view and are
estimates; no port path passes through an SRAM.

Every port arc of the views is within 2.2 ps of the block's own timing at the
same corner, against a tolerance of 5 ps::

    ss      m_axis outputs  setup  276   +1.45     m_axis_tvalid rise     ok
    ss      s_axil outputs  setup  82    +1.22     s_axil_rdata[2] rise   ok
    ss      scan_out        setup  32    +2.17     scan_out[4] rise       ok
    ff      m_axis outputs  setup  276   +1.11     m_axis_tvalid rise     ok
    ff      scan_out        setup  32    +1.90     scan_out[4] rise       ok
    slack of the view minus slack of the block, tolerance 5.0 ps
    compare_views timing: PASS, differences: 0

The inputs agree within 0.01 ps. The outputs differ by up to 2.2 ps, since the
model tables the clock-to-output arc by load while the block times the 5 fF
load directly. The LEF matches the DEF on all 410 pins, with the signal pins
on M4 along the west edge and on M5 along the inner and south edges, the VDD
and VSS straps as pins on M8 and M9, and obstructions on M1 to M7 only::

    LEF build/flow/views/semeru_ssm.lef against DEF build/flow/final.def: 410 pins, obstructions on Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, ...
    compare_views layout: PASS, differences: 0

Under the block's own constraints every port meets hold at SS and FF in both
modes. The smallest margins are on the scan inputs' first flops, 5.9 ps on
``scan_in[12]`` at FF in ``func`` and 6.3 ps on ``scan_in[3]`` at FF in
``shift``. The functional inputs keep 8.7 ps or more and the outputs 33.2 ps
or more::

    scan_in hold 5.9 scan_in[12] state_wdata[6]_reg/SI
    s_axil_inputs hold 8.7 s_axil_wdata[8] seq_len[8]_reg/D
    scan_in hold 6.3 scan_in[3] dec_tokens[2]_reg/SI

The clock pins load the top with 2.4 fF at SS and 2.9 fF at FF, since each
clock enters through one root buffer at the west edge. The models' clock tree
arcs (rising edge) run from 324 to 401 ps at SS and 195 to 252 ps at FF for
``clk``. These and the boundary tables of the integration notes come from
``make views-boundary`` (``scripts/liberty_boundary.py``: setup and hold
constraints at their largest value, clock-to-output at 5 fF, latest from the
late model and earliest from the early one)::

    inputs (ps): setup SS, hold SS, setup FF, hold FF
    s_axis inputs: 76.7, 260.5, 7.3, 172.2
    scan_in: -169.7, 309.4, -103.5, 188.0
    clock to output at 5 fF (ps): latest SS, earliest SS, latest FF, earliest FF
    m_axis outputs: 680.1, 438.1, 397.8, 263.3

``make views-compare-bad`` then rejected a LEF with ``m_axis_tdata[5]`` moved
by 1 um and the FF views compared against the block at SS::

    FAIL ss m_axis_tdata[0] rise setup: view 657.98 ps, block 457.22 ps, off by +200.76 ps
    compare_views timing: FAIL, differences: 1515
    moved pin and swapped corner rejected

Not run: a comparison at TT, for which no view is written.
