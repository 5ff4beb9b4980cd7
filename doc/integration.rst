============================
Semeru-SSM integration notes
============================

Semeru-SSM is delivered as a flat hard block with an L-shaped outline. The NPU's
vector unit, which consumes the output stream, sits in the notch in the
northeast of the block's bounding box and abuts the output stream pins. The
block's function, ports and registers are specified in *Semeru-SSM
specification* and *Semeru-SSM ports and registers*. These notes give what the
top level sees at the block's edge and what it must provide.

Figures marked *release* come from the sign-off of release 1.4 (*Release 1.4:
input writes and reset edges repaired* in the run records), which gave SIGNOFF
PASS with its figures recorded and again under the release bars. Figures
marked *views* come from the hand-off views written from that run's database
and SPEF (``make views``), and their comparison with the block (``make
views-compare``).


Changes from earlier releases
=============================

Release 1.4 is a new layout of a changed RTL, so its netlist, timing models,
GDS and SPEF replace those of releases 1.2 and 1.3. The outline, the pins and
the supply straps are unchanged, since neither the ports nor the floorplan and
grid scripts changed. Integrators who hold an earlier release
should note these differences at the ports:

- ``STATUS[9:4]`` holds six sticky saturation flags, W1C and cleared by the
  core reset only (since release 1.3). Software that wrote 1 to bits other
  than ``TAG_ERROR`` and ``DISCARD`` now also clears the flags that it hits.
- Each domain enters reset at the second rising edge of its clock after its
  reset pin falls, where earlier releases entered it asynchronously. The valid
  and ready outputs therefore fall at a clock edge, and the clock must run
  while the reset is asserted (*Resets*).
- ``s_axis_tready`` may drop for a few cycles while a buffer write waits for its
  macro, but no longer for a whole compute phase (*Semeru-SSM ports and
  registers*, section Input stream).
- The scan chains are 868 or 869 flops long, 13,892 flops in all (*Scan*).


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File under ``build/flow/views``
     - Content
   * - ``semeru_ssm.gds``
     - the routed block, with the SRAM cells empty because the kit has no SRAM
       layout
   * - ``semeru_ssm.lef``
     - abstract: bounding box, signal pins, VDD and VSS pins on M8 and M9,
       obstructions over the L on every layer up to M7
   * - ``semeru_ssm_ss.lib``, ``semeru_ssm_ff.lib``
     - timing models of the ``func`` mode at SS and FF for setup and for the
       late clock-to-output arcs, read with ``read_liberty -max``
   * - ``semeru_ssm_ss_min.lib``, ``semeru_ssm_ff_min.lib``
     - the same models with every clock-to-output arc at its earliest arrival,
       read with ``read_liberty -min``
   * - ``semeru_ssm.v``
     - the scan-inserted routed netlist without fill
   * - ``semeru_ssm.spef``
     - parasitics extracted from the routed block
   * - ``semeru_ssm_func.sdc``, ``semeru_ssm_shift.sdc``
     - the block's own constraints of each mode, written out with the reference
       registers of the port budgets named

Each Liberty model is written in a session with its corner alone loaded, from
the routed parasitics, with ideal clock edges at ``clk`` and ``reg_clk``, no
driving cell on any input and no load on any output. The models carry no
on-chip variation and no clock uncertainty, so the top applies its own. Their
clock-to-output tables are indexed by the load that the top puts on the pin,
and their setup and hold arcs are single values at the pin. The SDC files lose
the comments that give the reasons for the timing exceptions.

``write_timing_model`` keeps only the latest arrival at each output, which can
lie well after the earliest one (80.8 ps at SS and 38.4 ps at FF on
``s_axis_tready``, *views*). With one Liberty file per corner the top's hold checks
beyond the block would be optimistic by that much, so the ``_min`` models carry
each output's earliest arrival and must be read for min analysis.

VDD and VSS appear in the Liberty models as pins without arcs.

The repair on the routed database changes the threshold voltage of placed
cells, so the netlist and the GDS contain cells of the kit's R (regular-Vt)
library beside its L and SL cells. The top must read the R library's Liberty,
LEF and GDS as well when it reads the netlist or streams the block. The
pins and wires of an R cell are those of its L twin.


Outline and abutment
====================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bounding box (LEF ``SIZE``)
     - 248.40 um x 248.40 um, origin at the southwest corner
   * - notch
     - x from 149.04 um to 248.40 um, y from 136.08 um to 248.40 um
       (99.36 um x 112.32 um)
   * - area of the L
     - 50,542.44 um^2 of the 61,702.56 um^2 bounding box
   * - core margin
     - cells and macros lie at least 2.16 um inside the outline
   * - signal layers
     - M1 to M7, with pins on M4 and M5
   * - supply layers
     - M8 and M9, supply straps only

The kit's technology LEF has no overlap layer, so the LEF states the bounding
box and cannot state the L. It leaves the notch free instead. The obstructions
cover exactly the L on every layer up to M7, as two rectangles each (the full
width below y = 136.08 um and the west arm above it). M8, M9 and the pad layer
carry no obstruction, only the supply pins.

The vector unit is placed in the notch, overlapping the block's bounding box
but none of its shapes. The top must place both as fixed instances and accept
that overlap of the bounding boxes. Its south edge abuts the block's inner
edge at y = 136.08 um, where the output stream pins end, and its west edge
abuts x = 149.04 um, which has no pins. The block's supply straps stop at least
1 um short of the inner edges.


Pins
====

Every signal pin is a rectangle of 0.024 um by 0.48 um that ends on the
outline, on M4 at the west edge and on M5 at the south and inner edges. The
positions are those of the DEF, which the LEF repeats exactly (*views*).

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 14 16

   * - Ports
     - Layer
     - Edge and span (um)
     - Pitch (um)
     - Count
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - M4
     - west, y = 12.80 to 108.56
     - 0.72
     - 134
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - M4
     - west, y = 115.52, 117.97, 120.42, 122.87
     - 2.448
     - 4
   * - ``s_axil_*``
     - M4
     - west, y = 129.32 to 157.26
     - 0.288
     - 98
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - M5
     - inner edge beneath the notch (y = 136.08), x = 153.40 to 239.51
     - 0.624
     - 139
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - M5
     - south, x = 13.93 to 109.16
     - 2.976
     - 33

The order of the bits within each group follows the DEF and the LEF. No pin
lies on the north edge, the east edge or the notch's west edge.


Supply
======

VDD and VSS are pins on the block's M8 and M9 straps, which are 1.6 um wide at
a pitch of 21.6 um for each net. The M9 straps run north-south, the M8 straps
east-west, and each layer holds 11 VDD and 12 VSS straps. The top connects its
grid or its bumps to the M9 straps. The pads may sit over the block, since the
pad layer is free.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (*release*, TT)
     - VDD
     - VSS
   * - static drop inside the block
     - 1.19% (8.3 mV)
     - 0.89% (6.2 mV)
   * - share of the 3% left to the top's grid
     - 1.81% (12.7 mV)
     - 2.11% (14.8 mV)

The block's drop is measured from its M9 pins held at the supply, with the
workload's activity and 4 mW in each of the nine SRAM macros, and its worst
point on VDD is at (21, 246) um, by the north edge of the west arm,
and on VSS at ``u_state1``. The drop of the top's grid up to those pins
adds to it, so the top's grid may drop no more than the second row up to any of
the block's pins. The block draws 88.5 mW at TT on the workload (*release*), of
which 63.2 mW is counted in the macros. Both the power and the drop rest on the
4 mW per macro and on the SRAM's typical-only view, and are estimates.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 5 ns (200 MHz)
   * - ``reg_clk``
     - 1,886 ps, 50% duty cycle, rising edges on every other rising edge of
       ``clk``
     - 5 ns, in phase with ``clk``

``reg_clk`` must be divided synchronously from the source of ``clk`` outside the
block, so that each clock has one root. At the block's pins the rising edges of
``reg_clk`` coincide with every other rising edge of ``clk``, and the two pins
may be at most 20 ps apart at any corner. The block's constraints add these
20 ps to the uncertainty between the clocks, for setup and for hold, so a
larger skew at the pins is not covered by the block's timing. A port on the
register bus is timed against ``reg_clk`` and must be driven and sampled on that
clock at the top.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` pin capacitance
     - 2.4 fF
     - 2.9 fF
     - *views*
   * - ``reg_clk`` pin capacitance
     - 2.4 fF
     - 2.9 fF
     - *views*
   * - ``clk`` pin to its sinks, earliest to latest
     - 309 to 379 ps
     - 187 to 240 ps
     - *views*
   * - ``reg_clk`` pin to its sinks, earliest to latest
     - 337 to 356 ps
     - 208 to 219 ps
     - *views*
   * - mean arrival at the registers of ``clk``
     - 357.3 ps
     - 227.1 ps
     - *release*
   * - mean arrival at the registers of ``reg_clk``
     - 361.4 ps
     - 220.5 ps
     - *release*

The insertion delays are the Liberty models' clock tree arcs, without on-chip
variation. The mean arrivals are sign-off's, each register taken midway between
its early and late arrival, and the port budgets below are counted from them.
The top's tree is balanced against these arrivals: its own registers that talk
to the block must see the clock when the block's registers do. The mean arrival
of ``reg_clk`` lies 4.1 ps after that of ``clk`` at SS and 6.6 ps before it at
FF (*release*), within the 30 ps that the project's clock check allows.


Resets
======

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is
active low and passes through a two-flop synchronizer on its own clock. The
domain enters reset at the second rising edge of that clock after the pin falls
and leaves it at the second rising edge after the pin rises. Its registers take
their reset values synchronously at the third edge, so the domain's clock must
run while the reset is asserted, and the reset must stay asserted for at least
three cycles of that clock. When the pin changes within a setup time of the
first of those edges, the domain enters or leaves reset one edge later. At
power-up the valid and ready outputs are undefined until the second rising edge
of each clock with its reset low, so the neighbours must be held in reset, or
must ignore those outputs, until then. While a domain is in reset, every valid and ready
output of its ports is low, so no transfer completes after the edge at which
the domain enters reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Buffers, tiles in flight, the output FIFO, ``STATUS`` and the
       statistics are cleared, and the input discards beats until the next
       sequence start. ``s_axis_tready`` and ``m_axis_tvalid`` are low. The
       registers keep their values and stay accessible. An output sequence cut
       by the reset never gets ``m_axis_tlast``.
   * - ``reg_rst_n`` alone
     - ``SEQ_LEN`` and the shifts return to their reset values, the register
       port's readies and valids are low, and an outstanding transaction gets
       no response. The core keeps running with the values already copied and
       takes the reset values from the next accepted sequence start.
   * - both
     - both of the above

``s_axis_tready`` rises at the second rising edge of ``clk`` after ``rst_n`` is
deasserted. A register request already offered when ``reg_rst_n`` is deasserted
is accepted at the fourth rising edge of ``reg_clk``. The full rules are in
*Semeru-SSM ports and registers*, section Resets.

The constraints bound the path from each reset pin to its synchronizer by
943 ps and check no hold on it. The resets need no timing relation to the
clocks at the top, since each is synchronized inside the block.


Interface timing
================

The block's constraints assume the external delays below on each side of the
boundary. Each is counted from the mean clock arrival at the block's registers
(*Clocks*), with the minimum at 0 ps on every port, and sign-off judges the
block against them at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid`` (in),
       ``s_axis_tready`` (out)
     - ``clk``
     - 380 ps
     - 2.0 ns
   * - ``m_axis_*`` (out), ``m_axis_tready`` (in)
     - ``clk``
     - 330 ps
     - 2.0 ns
   * - ``s_axil_*``
     - ``reg_clk``
     - 940 ps
     - 2.0 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 380 ps, static
     - 2.0 ns
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

On the top's side, an input must reach the block's pin no later than its budget
after the clock edge, and an output must reach the register that captures it
within its budget of the pin, both counted with the clock as the block's
registers see it.
The block's constraints take a ``BUFx2_ASAP7_75t_R`` driving every input and
5 fF on every output.


Boundary timing
===============

The Liberty models give the top the block's side of every interface path. The
figures below are their worst values over each group of pins, with 5 fF on
the outputs, as ``make views-boundary`` reads them from the models. Setup and hold are the margins that the data needs at the pin
around the clock edge at the ``clk`` or ``reg_clk`` pin, and the clock to
output is counted from that edge. Hold times near the insertion delay are
normal, because the block's registers see the clock some 400 ps (SS) after the
pin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports (*views*, ps)
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``s_axis`` inputs
     - 83.5
     - 246.9
     - 10.6
     - 171.0
   * - ``m_axis_tready``
     - 87.3
     - 281.5
     - 14.5
     - 179.3
   * - ``s_axil`` inputs
     - 37.0
     - 262.4
     - -6.8
     - 169.3
   * - ``scan_in``
     - -161.9
     - 279.0
     - -102.9
     - 179.1

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock to output (*views*, ps)
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - ``s_axis_tready``
     - 547.8
     - 467.0
     - 319.1
     - 280.7
   * - ``m_axis`` outputs
     - 688.2
     - 425.8
     - 417.5
     - 262.6
   * - ``s_axil`` outputs
     - 569.3
     - 443.7
     - 328.4
     - 265.3
   * - ``scan_out``
     - 702.4
     - 497.8
     - 410.5
     - 296.8

Within its own constraints the block leaves the hold margins below at its
ports (``make views-margins`` on the database and SPEF of the release, one
corner a session). Every port meets hold. The smallest margins are on the scan
inputs' first flops (``scan_in[5]`` at 4.2 ps at FF in ``func``, ``scan_in[0]``
at 2.8 ps at FF in ``shift``) and, among the functional inputs, on
``s_axil_awvalid`` at 9.7 ps and ``m_axis_tready`` at 9.9 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Worst hold slack (ps)
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - ``s_axis`` inputs
     - 38.0
     - 12.1
     - 43.5
     - 10.5
   * - ``m_axis_tready``
     - 27.3
     - 12.7
     - 32.8
     - 9.9
   * - ``s_axil`` inputs
     - 36.9
     - 9.7
     - 36.9
     - 9.7
   * - ``scan_in``
     - 10.0
     - 4.2
     - 28.8
     - 2.8
   * - ``s_axis_tready``
     - 123.7
     - 56.7
     - 118.2
     - 59.5
   * - ``m_axis`` outputs
     - 82.4
     - 38.0
     - 236.6
     - 122.4
   * - ``s_axil`` outputs
     - 92.0
     - 45.2
     - 92.0
     - 45.2
   * - ``scan_out``
     - 151.1
     - 70.8
     - 145.5
     - 73.6

The functional input margins at FF are 9.7 to 12.7 ps, so the top's clock must not
reach the registers that drive the block's inputs earlier than the block's mean
arrival.

``make views-compare`` times the block and its Liberty models alike at each
corner, with ideal clock edges, 0 ps external delays and 5 fF loads, and
requires every port's setup and hold slack to agree within 5 ps. On the views
of the release the worst differences were 0.01 ps on the inputs, 1.08 ps on
the functional outputs (``m_axis_tdata[4]`` at SS) and 1.68 ps on
``scan_out[0]`` at SS, since the model tables the clock-to-output arc by load while the block
times the 5 fF load directly. The LEF matched the DEF on all 410 pins.


Scan
====

The block is full scan, with every flop except the four reset synchronizer
flops on one of 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The chains
are stitched by location after placement. After the clock tree is built, each
chain keeps the flops of one clock leaf together and visits the leaves in the
order of the tree, so that a shift step between leaves joins nearby branches.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - chains
     - 16, 13,892 flops in all
   * - length
     - 869 flops (chains 0 to 3), 868 flops (chains 4 to 15)
   * - ``reg_clk`` flops
     - 95, at the start of chain 0
   * - lockup latches
     - one, in chain 0 where it passes from ``reg_clk`` to ``clk``
   * - shift
     - both clocks at 5 ns (200 MHz), in phase
   * - ``scan_en``
     - 1 in ``shift`` and 0 in ``func``, also the test enable of every clock
       gate
   * - resets
     - both deasserted during shift
   * - macros
     - not on the chains

``scan_en`` is held constant in both modes, so the block does not time its
changes. The tester or the top must change it with both clocks stopped.
``make scan-shift`` flushes all 16 chains of the routed netlist in simulation,
and it passed on the netlist of the release (997 cycles at 5 ns).


Estimates
=========

The kit's SRAM has only a typical view. The following figures rest on it and
are estimates: timing inside the block through a macro, which is timed with an
extra 10% derate, and power and IR drop, which also take 4 mW in each macro. No
path from an input port or to an output port passes through a macro, so the
Liberty models and the boundary figures do not rest on it.


Programming a head
==================

A head is programmed through the registers and then streamed:

1. Write ``SEQ_LEN`` and the five shifts, and wait for their write responses.
2. Send the head's chunks on the input stream, starting with the
   sequence-start decay beat, in the order given in *Semeru-SSM ports and
   registers*, section Input stream.
3. Take O from the output stream. ``m_axis_tlast`` marks the head's last beat.

The values are copied when the head's sequence-start beat is accepted, so the
registers for the next head may be written as soon as that beat has gone.
Heads may follow each other on the input stream without a gap.


Building the views
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Result
   * - ``make views``
     - every view under ``build/flow/views`` from the finished block
   * - ``make build/flow/views/semeru_ssm.lef``
     - the abstract LEF
   * - ``make build/flow/views/semeru_ssm_ss.lib``,
       ``make build/flow/views/semeru_ssm_ff.lib``
     - one corner's Liberty models, late and early, in one session
   * - ``make build/flow/views/semeru_ssm_func.sdc``,
       ``make build/flow/views/semeru_ssm_shift.sdc``
     - one mode's constraints
   * - ``make gds``
     - ``build/flow/final.gds``, which ``make views`` copies with the netlist
       and the SPEF
   * - ``make views-compare``
     - the Liberty models against the block at SS and FF, and the LEF
       against the DEF, failing on any difference beyond the tolerance
   * - ``make views-compare-bad``
     - must reject a LEF with ``m_axis_tdata[5]`` moved by 1 um and the FF
       models compared against the block at SS
   * - ``make views-margins``
     - worst setup and hold slack of each group of ports under the block's
       own constraints, in both modes at SS and FF
   * - ``make views-boundary``
     - the Liberty models' worst setup, hold and clock to output over each
       group of ports at SS and FF, as in the boundary timing tables

Each view depends on the finished database, so these targets first run any
stage of the flow whose inputs have changed. ``VIEWS_TOLERANCE`` (5 ps) sets the
timing tolerance of the comparison.
