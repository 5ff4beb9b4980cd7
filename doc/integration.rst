============================
Semeru-SSM integration notes
============================

Semeru-SSM is delivered as a flat hard block with an L-shaped outline whose
notch, in the northeast of its bounding box, takes the NPU's vector unit. The
block's function, ports and registers are specified in *Semeru-SSM
specification* and *Semeru-SSM ports and registers*. These notes list what the
top level must provide and how a head is run.


Hand-off views
==============

``make views`` builds every view under ``build/flow/views`` from the finished
block of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS (``semeru_ssm.gds``)
     - the routed block; the SRAM cells are empty, since the kit has no SRAM
       layout
   * - LEF (``semeru_ssm.lef``)
     - the bounding box, pins, obstructions on every layer over the L, and the
       M9 supply pins; the notch is free on every layer
   * - Liberty (``semeru_ssm_ss.lib``, ``semeru_ssm_ff.lib``)
     - timing models of the ``func`` mode at SS and FF, each written with its
       corner alone loaded and with the routed parasitics
   * - netlist (``semeru_ssm.v``)
     - the scan-inserted, routed Verilog netlist without fill
   * - SPEF (``semeru_ssm.spef``)
     - parasitics extracted from the routed block
   * - SDC (``semeru_ssm_func.sdc``, ``semeru_ssm_shift.sdc``)
     - the block's constraints for each mode, written out with the reference
       registers of the port budgets named

The LEF cannot describe an L outline, because the kit's technology LEF has no
overlap layer, so the top level must accept the vector unit inside the
block's bounding box. The pins lie under the obstructions of their own layers
(M4 on the west edge, M5 beneath the notch). The Liberty models are written
without the input driving cells of the block's constraints, since the top level
adds its own drivers. They carry no on-chip variation and no clock uncertainty,
and their clock-to-output arcs include the block's clock insertion delay
(``m_axis_tdata[0]`` from ``clk`` takes 449.5 ps at SS and 270.3 ps at FF in the
views of *Whole sign-off on the routed block*), which the top-level tree must
allow for. The SDC files lose the comments that give the reasons for the
timing exceptions.

Timing through the macros rests on the kit's typical-only SRAM views, derated
by 10% at the slow corner, so the Liberty models' arcs that involve a macro are
estimates. The block is not signed off (README, Targets and results), so the
views describe a block with open timing and layout items.


Clocks and resets
=================

``reg_clk`` must be divided synchronously from the source of ``clk`` outside the
block, with its rising edges coinciding with every other rising edge of ``clk``
at the block's ports. The skew between the ``clk`` and ``reg_clk`` ports must
not exceed 20 ps at any corner. The block's constraints add this skew to the
uncertainty between the two clocks in both directions, for setup and for hold,
so a larger skew is not covered by the block's timing.

The register port is timed against ``reg_clk``, which the block receives on its
own port. The interconnect that drives the port must run on that same divided
clock. The port budgets that the top must meet on its side are given in
*Semeru-SSM specification*, section Timing targets.

``rst_n`` and ``reg_rst_n`` may assert at any time and are synchronized inside
the block. Because the registers behind them reset synchronously, the domain's
clock must run while its reset is asserted, and the reset must stay asserted for
at least four rising edges of that clock. Each reset may be used alone, with the
effects given in *Semeru-SSM ports and registers*, section Resets.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Ports
   * - west, lower half
     - input stream (``s_axis_*``)
   * - west, upper half
     - AXI4-Lite (``s_axil_*``)
   * - west
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``
   * - inner edge beneath the notch
     - output stream (``m_axis_*``), facing the vector unit
   * - south, west half
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The supply pins are the block's M9 straps (``VDD`` and ``VSS``), to which the top
grid connects. The block routes its signals on M1 to M7 and its power mesh on M8
and M9.


Power
=====

The block's static IR drop stays within 3% on each rail, measured from its M9
supply pins with 4 mW taken in each macro. The drop of the top-level grid up to
those pins adds to it. The top's own share of the SoC's supply allowance must
therefore exclude the block's 3%.


Scan
====

The block is full scan with 16 chains, ``scan_in[k]`` to ``scan_out[k]``.
``scan_en`` selects shift and also enables every clock gate. In shift mode both
clocks run at 5 ns (200 MHz). Chains that pass between ``clk`` and ``reg_clk``
flops carry lockup latches, so the two clocks may be pulsed together. Both
resets must be held deasserted during shift. The chains and their lengths are
those of the scan-inserted netlist. The macros are not in the chains.


Running a head
==============

A head is programmed through the registers and then streamed:

1. Write ``SEQ_LEN`` and the five shifts, and wait for their write responses.
2. Send the head's chunks on the input stream, starting with the
   sequence-start decay beat, in the order given in *Semeru-SSM ports and
   registers*, section Input stream.
3. Take O from the output stream. ``m_axis_tlast`` marks the head's last beat.

The values are copied when the head's sequence-start beat is accepted, so the
registers for the next head may be written as soon as that beat has gone, while
the current head is still computing. Heads may follow each other on the input
stream without a gap.

``STATUS.TAG_ERROR`` and ``STATUS.DISCARD`` report a broken stream and are
cleared by writing 1. ``STATUS.BUSY`` low means the block holds no work. The
worst chunk time, the worst handoff and the chunk count can be read and cleared
for monitoring.
