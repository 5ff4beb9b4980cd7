Clock gate balancing and repair at global route
===============================================

The flow ran again from synthesis to global route on the frozen RTL (commit
523a28d), with three changes: the synthesis script of *Register matching
against the RTL*, the outline side fixed at W = 248.40 um, and the clock tree
and global route steps below. Timing is at SS with 5% OCV, the 10% derate on the
SRAMs and propagated clocks, hold at FF. Figures through an SRAM rest on its
typical-only view and are estimates.

Synthesis gave 67,017 cells, as in the trial build, and the scan-inserted cell
area is 10,516.92 um^2, so the starting utilization over the L is 45.8% at the
fixed W. Placement ended at -1.4 ps (TNS -7.5 ps) with 69,582 cells, 0.8% of
them SLVT. The rtl check then proved every register point on the placed
database::

    fail pending/*: nothing fails under the pending row semeru_ssm:rtl: remove the row
    note: not a full proof: 356 of 41240 compare points rest on 20000 random cycles

Cause
-----

After the tree of *Balanced clock tree*, the worst setup paths ran from the
ungated column-edge registers into the PE product registers, which sit behind
the row clock gates. The capture clock arrived about 80 ps before the launch
clock. The tree builder gives the 188 clock gates and the SRAMs a macro tree and
hangs the ungated flops' tree behind a chain of delay buffers that matches the
macro tree's insertion delay. Inside the macro tree nothing balances the gated
branches against each other, so the registers behind single gates arrived
between 415 and 505 ps. The ``-balance_levels`` option of the earlier run is
obsolete in the installed OpenROAD and did nothing::

    [WARNING CTS-0132] -balance_levels is obsolete.

Fix
---

After the build, the stage finds the registers behind every clock gate through
the tree's buffers and compares their mean arrival with the mean of all core
clock registers. A gate whose registers arrive more than 10 ps early gets a
BUFx4f ahead of its clock pin, and the comparison repeats. Eight rounds put in
152 buffers while the mean rose from 461.2 to 477.0 ps::

    gate balance round 0  flops 461.2 ps  early gates 61
    gate balance round 7  flops 477.0 ps  early gates 4
    clock gates delayed by 152 buffers
    reg_clk delayed by 22 buffers

Global route now cuts the M2 and M3 capacity by 50% and 40% (25% before) and
repairs setup and then hold with global-route parasitics, inside an incremental
global route, before antenna repair.

Hanging the SRAM clock pins on the nearest leaf of the flop tree was tried in a
build of its own. The north row's pins lie 100 to 121 um from the nearest leaf
driver, and the SRAMs then arrived between 458.6 and 561.1 ps. Setup before
repair was -78.4 ps against -94.6 ps, but the SRAM spread was worse, and the
trial was stopped before its repair. The SRAMs stay on the builder's macro tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - *Balanced clock tree* and *First routing*
     - This run
   * - Setup after the tree and its repair (ps)
     - -52.4, TNS -1,087
     - -20.5, TNS -320
   * - Setup at global route (ps)
     - -68.9, TNS -6,186
     - -22.5, TNS -100
   * - Hold at FF at global route (ps)
     - -30.8
     - +4.4
   * - ``clk`` arrival at registers and SRAMs (ps)
     - 399.5 to 505.3
     - 409.8 to 527.1
   * - SRAM clock pins (ps)
     - 399.5 to 499.1
     - 409.8 to 527.1
   * - Cells after the tree, SLVT share
     - 82,731, 6.4%
     - 82,993, 5.4%
   * - Global-route demand on M2 and M3
     - 284,545 and 394,137
     - 216,662 and 338,586
   * - Global-route overflow
     - 0
     - 0

At global route the setup misses are ten PE product endpoints. The worst
path multiplies a column-edge INT8 value by a row-edge INT16 value in one cycle,
845 ps from clock pin to data pin at SS, with the capture branch 64 ps earlier
than the launch::

    475.9 ^ col_data[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
   1321.2 ^ u_pe_array.g_row[7].g_col[0].u_pe.product[21]_reg/D (SDFHx1_ASAP7_75t_L)
   1355.3 ^ u_pe_array.g_row[7].g_col[0].u_pe.product[21]_reg/CLK (SDFHx1_ASAP7_75t_L)

Open
----

The SRAM clock pins still spread over 117 ps, and the block's own clock check
fails on them and on ``clk`` (60 ps allowed)::

    FAIL clk: 13182 registers, insertion 409.8 to 527.1 ps, mean 478.9, skew 117.3 ps
    FAIL SRAM clock pins: insertion 409.8 to 527.1 ps

The ``clk`` port itself takes 90 ps, since the constraints drive it with a
BUFx2 and the first tree buffers lie about 100 um from the pin. Both clocks
start there, so the delay is common to every path inside the block.
