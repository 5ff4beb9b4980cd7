Global route with split clock leaves and split slow nets
=======================================================

*Sign-off of the first release candidate* left two slew misses that the
routed database's repair cannot mend without routing again. One clock leaf of
``u_combine.u_weighted_key.high_clk`` had five sinks spread over 74 um by
67 um, and its slowest sink read 75.6 ps at TT in the global-route estimate and
67.7 ps after extraction, against the 60 ps limit. The data net of
``place17146`` (a ``BUFx10_ASAP7_75t_SL`` with 121 loads) read about 250 ps in
the estimate and 367 ps at SS and 394 ps at FF after extraction, against
320 ps. Ordinary nets extracted close to their estimate (median ratio near 1).

Both were fixed in the global route stage (``flow/global_route.tcl``), which
was run four times on the clock tree database of the rebuilt flow. Each run
started from the same ``cts.odb`` (``clk`` at 375.7 to 420.8 ps at SS, setup
-1.5 ps, 2,080 hold buffers). The commands were ``make
global_route THREADS=12 CPUS=0-11`` or ``THREADS=10 CPUS=0-9``. Timing is the
global-route estimate at SS for setup and at FF for hold.

Clock leaves
------------

A clock leaf with a sink over 55 ps at TT is split in two by position. Its
sinks are parted by two-means clustering, the driver moves to the centre of
the nearer group, and a copy of the driver, fed from the same net, takes the
other group. The tree keeps its depth. The split is routed and judged again,
for up to three rounds. In every run two leaves were split in the first round
and none in the second::

    clock leaf clknet_1_1__leaf_u_combine.u_weighted_key.high_clk: 1 sinks kept at (68.0, 148.5), 4 to clock_leaf_split_0_0 at (63.7, 149.3)
    clock leaf clknet_1_0__leaf_u_combine.u_weighted_key.high_clk: 4 sinks kept at (74.3, 151.5), 1 to clock_leaf_split_0_1 at (136.5, 212.5)
    global_route: clock sink slew at TT worst 47.1 ps at u_combine.stage0_control\[3\]_reg/CLK, 0 over 55 ps

High-fanout and slow nets
-------------------------

The first attempt (commits a1aaaa6 and e64c994) set a fanout limit of 64 on
the design ahead of ``repair_design``. It buffered 53 nets, several on the PE
array's column paths, and setup fell from -53.3 ps before the repairs to
-230.5 ps before setup repair. Setup repair ended 26.5 ps short
(``RSZ-0062``, 25 endpoints, TNS -144 ps), on ``col_data[9]_reg`` to
``u_pe_array.g_row[5].g_col[1].u_pe.product[23]_reg``. Detailed routing was
not started.

From commit 6c90735 a net over 64 loads whose driver is combinational gets a
copy of its driver instead, placed like a clock leaf's, so that no path gains
a stage. Register drivers keep their nets. That run stopped in
``repair_design``, because the splits were made inside its incremental route
session::

    [ERROR EST-0104] inconsistent parasitics state

With the fanout splits made and routed in the first leaf-split round, the
third run split 33 nets, all behind placement buffers, and kept none. Setup
repair reached -0.1 ps and the stage ended at -3.3 ps after hold repair, with
no overflow. Twenty nets with 8 to 64 loads, however, were still slow in the
estimate::

    limit 320: 17 pins on 2 nets
    limit 280: 145 pins on 20 nets
    limit 250: 578 pins on 47 nets

The slowest, ``net18010``, had 43 loads on a ``BUFx10_ASAP7_75t_SL`` at
331.6 ps. Detailed routing was stopped after a few minutes. On that database,
in a session outside ``make``, the nets over 250 ps were split in the same
way after the repairs. With the driver moved to its group, setup fell to
-76.7 ps on clock gate enables, with no repair after it. With the driver left
in place and setup and hold repaired again, the estimate read -1.5 ps of setup
and +10.0 ps of hold, with no pin over 320 ps.

From commit 58e7d97 the stage does exactly that. The fourth run split the
same 33 nets for fanout, then 28 of the 47 nets over 250 ps; the other 19 have
register or SRAM-side drivers, or two loads. The second repair needed 6
buffers, 38 resized cells and 7 hold buffers::

    slew split: 47 nets over 250 ps, 28 split, kept: scan_in_6_buffered18530, _012101_, _012067_, u_state0.macro_wdata\[11\], ...
        final |       0 |      38 |        6 |      0 |     6 |    +0.0% |    0.113 |   -29469.7 |        0.0 |      0 | u_pe_array.g_row\[1\].g_col\[1\].u_pe.product\[23\]_reg/D
    [INFO RSZ-0032] Inserted 7 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at the end of global route
     - First release candidate
     - Fanout limit 64 (first run)
     - Fanout splits (third run)
     - Fanout and slew splits (fourth run)
   * - Setup WNS (ps)
     - -1.6
     - -26.5
     - -3.3
     - -1.6 (TNS -6.8)
   * - Hold (ps, FF)
     - +10.0
     - 
     - +10.0
     - +10.0
   * - Worst clock sink slew at TT (ps)
     - 75.6
     - 49.0
     - 47.1
     - 47.1
   * - Pins over 320 / 280 / 250 ps
     - 
     - 
     - 17 / 145 / 578
     - 0 / 22 / 130
   * - Hold buffers (clock tree and global route)
     - 4,044
     - 
     - 3,289
     - 3,296
   * - Overflow
     - 0
     - 0
     - 0
     - 0

The worst setup paths of the fourth run run from ``col_data`` registers to PE
product registers (``u_pe_array.g_row[1].g_col[0].u_pe.product[20]_reg``,
-1.6 ps). The stage's timing report prints the reset synchronizer's path
first, with +514.9 ps of slack, ahead of the worst path. Whether the estimate holds after extraction on the
split nets is judged at sign-off. Nets with register drivers are not split,
and 8 nets stay between 280 and 320 ps in the estimate.
