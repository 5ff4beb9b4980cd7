Hand-off views against the block
================================

The views of release 1.0 were built from the database and SPEF of *Sign-off of
release 1.0* (commit 7b755af), in the clean clone that the sign-off ran in,
with ``make views views-compare views-margins THREADS=1 CPUS=14``. Each Liberty
view comes from a session of its own corner, SS or FF, with the extracted SPEF,
ideal clock edges and without the ports' driving cells and loads. Figures
through an SRAM rest on its typical-only view and are estimates; no port path
passes through an SRAM.

Every port arc of the views is within 1.6 ps of the block's own timing at the
same corner, against a tolerance of 5 ps::

    ss      m_axis outputs  setup  276   +1.35     m_axis_tvalid rise      ok
    ss      s_axil outputs  setup  82    +1.51     s_axil_rvalid rise      ok
    ss      scan_out        setup  32    +1.58     scan_out[10] rise       ok
    ff      m_axis outputs  setup  276   +1.18     m_axis_tvalid rise      ok
    ff      scan_out        setup  32    +1.37     scan_out[10] rise       ok
    slack of the view minus slack of the block, tolerance 5.0 ps
    compare_views timing: PASS, differences: 0

The inputs agree within 0.01 ps. The outputs differ by up to 1.6 ps, since the
model tables the clock-to-output arc by load while the block times the 5 fF
load directly. The LEF matches the DEF on all 410 pins, with the signal pins
on M4 along the west edge and on M5 along the inner and south edges, the VDD
and VSS straps as pins on M8 and M9, and obstructions on M1 to M7 only::

    LEF build/flow/views/semeru_ssm.lef against DEF build/flow/final.def: 410 pins, obstructions on Active, Gate, LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, ...
    compare_views layout: PASS, differences: 0

Under the block's own constraints every port meets hold at SS and FF in both
modes. The smallest margins are 4.9 ps on ``scan_in[0]`` at SS in ``func`` and
3.0 ps on ``scan_in[9]`` at FF in ``shift``; the functional inputs keep 9.1 to
40.2 ps, and the outputs 35.5 ps or more::

    scan_in hold 4.9 scan_in[0] shift_score[0]_reg/SI
    s_axis_inputs hold 9.1 s_axis_tdata[65] u_in_stream.skid_data[65]_reg/D
    scan_in hold 3.0 scan_in[9] u_combine.g_half_word.pass_round[54]_reg/SI

The clock pins load the top with 2.4 fF at SS and 2.9 fF at FF, since each
clock enters through one root buffer at the west edge. The models' clock tree
arcs run from 306 to 388 ps at SS and 184 to 251 ps at FF for ``clk``. These
and the boundary tables of the integration notes were read from the Liberty
views with a script outside the repository (setup and hold constraints at
their largest value, clock-to-output at the smallest input transition and
5 fF).

``make views-compare-bad`` then rejected a LEF with ``m_axis_tdata[5]`` moved
by 1 um and the FF views compared against the block at SS::

    FAIL ss m_axis_tdata[0] rise setup: view 666.35 ps, block 491.61 ps, off by +174.74 ps
    compare_views timing: FAIL, differences: 1515
    moved pin and swapped corner rejected

Not run: a comparison at TT, for which no view is written.
