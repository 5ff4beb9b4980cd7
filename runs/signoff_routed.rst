Whole sign-off on the routed block
==================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` ran twice on the routed block of
*Detailed routing to zero violations*. Each run covers both modes (``func`` and
``shift``) at SS, TT and FF, with parasitics that the command extracts itself,
and is followed by the project's own checks. Figures through an SRAM rest on its
typical-only view and are estimates, and so are power and IR drop, which take
the SRAMs at 4 mW each.

First run
---------

The first run (commit d7c409d with the stream fix of f45bacf) gave ``SIGNOFF
FAIL``. Fourteen checks passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, placement, macros, constrained, exceptions and goals. Seven
failed only because their pending rows had nothing left to cover (crossings,
grid, power, ir, corners, parasitics and record)::

    fail pending/*: nothing fails under the pending row semeru_ssm:grid: remove the row

The rest failed on the design, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Check and item
     - Finding
   * - Setup
     - slack, ``setup/func/SS``
     - -4.5 ps at one PE product endpoint, from ``col_data[1]_reg``
   * - Hold
     - slack, ``hold`` in both modes
     - -34.3 ps at SS (33 endpoints), -29.0 ps at TT (29), -25.6 ps at FF (97):
       ``scan_in`` ports and shift paths into SI pins, ``handoff_cycles`` into
       ``s_axil_rdata`` across the two clocks, combine scores into ``row_data``
   * - Electrical
     - electrical, ``slew`` and ``port_buffers``
     - one pin at 321.2 ps against 320 ps, and ``scan_in[3]`` and ``scan_in[9]``
       meet a flop with no buffer
   * - Clock
     - clocks, ``slew/*/TT``
     - 99.4 ps against 60 ps at 14 of 13,265 clock pins
   * - Constraints
     - sdc, ``input_delay`` and ``output_delay``
     - no port budget in the limits for the scan ports, nor for any port in
       ``shift`` mode
   * - Structure
     - structure, ``listed``
     - the two constant-output allowances for ``s_axil_bresp[0]`` and
       ``s_axil_rresp[0]`` matched nothing in the final netlist
   * - Routing
     - routing, ``rules/*``
     - 20,645 M2 minimum-area markers, corner spacing on M2 to M6 (634, 4,884,
       1,594, 96, 1) and a few others, 30,404 in all
   * - Layout
     - drc, ``gds/wires`` and four rules
     - 10 M2 wire ends missing from the GDS, M2.S.6 (333), M3.S.6 (2,286),
       V1.M2.EN.2 (36,954) and V1.S.3 (13) in 125 of 625 windows
   * - Layout
     - lvs, ``gds/wires``
     - the same 10 wire ends

The routing check pointed at the cause of most of the routing and layout
markers::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The finishing stage had been changed to write its database last, after
extraction, so that a failed extraction would leave the stage to run again. It
now writes the DEF and the database (under a temporary name) before extraction.
The DEF grew from 104 to 150 MB, and the ten warnings of the stream's DEF reader
about joined paths, one for each missing wire end, are gone::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 475380,238068)

The main figures of the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, of which hold buffers
     - 84,137, 11,134
   * - Cell area, utilization over the bounding box's core
     - 12,348 um^2, 42.2%
   * - Wire length, vias
     - 593,151 um, 855,771
   * - Setup WNS, hold WNS
     - -4.5 ps, -34.3 ps
   * - Clock skew, latency, port skew
     - 87.8 ps, 438 ps, 21.4 ps
   * - Power at the workload, of which the SRAMs
     - 87.0 mW, 63.2 mW
   * - Static IR drop, VDD and VSS
     - 1.18% and 1.05%

The project's own checks after it: the scan shift through all 16 chains of the
final netlist passed (957 cycles), the four-state reset run passed, and the
floorplan check passed on the routed database. The clock check failed with the
extracted parasitics::

    FAIL clk: 13182 registers, insertion 365.5 to 488.5 ps, mean 433.0, skew 123.1 ps
    FAIL SRAM clock pins: insertion 365.5 to 462.2 ps
    FAIL reg_clk mean insertion +36.3 ps from clk's, within 30 ps

Second run
----------

The second run (commit ba506a0) read the DEF and database written ahead of
extraction, with the pending list brought up to the first run. The routing check
and the design-rule deck now find nothing, and the GDS holds every wire of the
database::

    PASS  routing      6 of 6 items passed, 2115 s
    FAIL  drc          3 of 4 items passed, 1713 s
            fail pending/*: nothing fails under the pending row semeru_ssm:drc: remove the row
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
            note: 61917 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 411 s
            fail pending/*: nothing fails under the pending row semeru_ssm:lvs: remove the row
    SIGNOFF FAIL semeru_ssm (not signed off): 22 passed; failed: drc, lvs; open: slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL only because the drc and lvs rows, kept in case the stream
still lost wires, had nothing left to cover. They were removed, and
``signoff run --only drc,lvs`` was run again on the same build to confirm the
list::

    PASS  lvs          7 of 7 items passed, 261 s
    PASS  drc          3 of 3 items passed, 761 s Timing, power and the other figures equal the first run's, since only the
written DEF and database changed. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Class
     - First run
     - Second run
   * - Routing check markers
     - 30,404
     - 0
   * - Design-rule markers judged (125 of 625 windows)
     - 39,586
     - 0
   * - GDS wires missing against the database
     - 10
     - 0
   * - Checks passed
     - 14
     - 22
   * - Open on the design
     - slack, clocks, electrical, sdc, structure, routing, drc, lvs
     - slack, clocks, electrical, sdc

What stays open is listed in ``signoff/pending``: hold at every corner (-34.3 ps
at SS, mostly on scan inputs and shift paths, and on ``handoff_cycles`` to
``s_axil_rdata`` across the clocks), setup by 4.5 ps at one PE endpoint, one
slew 1.2 ps over its limit, two scan inputs without a buffer, clock slew at TT
on 14 clock pins, and the port budgets that the limits do not give. The
project's own clock check fails on the spread of ``clk`` (123.1 ps) and on
``reg_clk`` sitting 36.3 ps after ``clk`` with extracted parasitics, against 8.5
ps at the clock tree stage. The register clock's delay chain of 22 buffers
placed at one spot came out slower once routed, and it also adds to the hold
misses from ``clk`` into ``reg_clk`` registers.

Not run: the design-rule deck on the other 500 windows (another ``--seed``
draws them), and an extracted-netlist LVS, for which the kit has no deck.
