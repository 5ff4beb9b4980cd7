Detailed routing to zero violations
===================================

``make detailed_route THREADS=14 CPUS=0-13`` ran on the global-routed database
of *Clock gate balancing and repair at global route*, and ``make gds`` then
finished and streamed the block. Timing is at SS with 5% OCV, the 10% derate on
the SRAMs and parasitics extracted by OpenROAD from the routed wires, hold at
FF. Figures through an SRAM rest on its typical-only view and are estimates.

Routing
-------

The router reached zero violations in its fifth iteration, in 67 minutes, with
36.8 GB at its peak. The lower M2 and M3 capacity of global routing shortened
the run against *First routing*, whose first two iterations left 28,501 and
4,438 violations::

    [INFO DRT-0199]   Number of violations = 23556.
    [INFO DRT-0199]   Number of violations = 3231.
    [INFO DRT-0199]   Number of violations = 2461.
    [INFO DRT-0199]   Number of violations = 143.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 23,556
     - 16.6
   * - 1
     - 3,231
     - 25.9
   * - 2
     - 2,461
     - 14.1
   * - 3
     - 143
     - 9.1
   * - 4 and the last
     - 0
     - 1.7

The first attempt stopped at once, because the router no longer takes its
layers as options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage keeps ``set_routing_layers -signal M2-M7``, which the router follows.

Timing after routing
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed and extracted
   * - Setup WNS (ps)
     - -22.5
     - -4.5
   * - Setup TNS (ps)
     - -100
     - -4.5
   * - Hold at FF (ps)
     - +4.4
     - -21.9

Setup fails at one PE product endpoint. Both hold misses are scan shift paths
into the SI pins of ``clear_stats_reg`` (from ``scan_in[0]``, -21.9 ps) and
``m_axis_tlast_reg`` (-11.4 ps), which the functional mode holds off with
``scan_en`` at 0.

Repair on the routed database
-----------------------------

An ``eco`` stage between detailed routing and finishing was tried three ways,
and each failed:

- Setup and hold repair inside an incremental global route stopped when
  rebuffering found a partial route::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18252/Y' and net 'net18252' at grid (71535, 126825): found route to 1 pins, expected 2

- With sizing for setup and buffers for hold (24 hold buffers, 1,007 nets of
  moved cells unrouted), the detailed router rerouted over the old wires and
  counted 1,569,906 violations by 60% of its first iteration. It was stopped.
- Vt swap and sizing alone, outside an incremental global route, crashed in the
  global router's database callback (``grt::GlobalRouter::addDirtyNet``), and
  inside one, resized a cell to another footprint, which the stage rejects::

      Error: eco.tcl, 41 eco: a cell was added, moved or changed its footprint

The stage was taken out, and finishing reads the routed database. The slack
and hold misses above stand in ``signoff/pending``.

Finishing
---------

``finish`` writes the netlist, places 704,516 fill cells, connects every supply
pin, extracts the parasitics and writes the database last. The first GDS
stream stopped because KLayout takes its format from the file name, and the
stream is written to a temporary name::

    ERROR: RuntimeError: Cannot determine format from filename in Layout.write

It now names GDS2. The SRAMs have no layout in the kit and stay empty cells.
