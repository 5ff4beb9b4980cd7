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

With the stage's 8 ps margin, hold repair found 447 endpoints below it, and
the worst endpoint was a scan input. Its summary counts 18 buffers::

    0 |  0 |  0 | 0 | +0.0% | -37.714 | -770.681 | u_combine.state_captured[127]_reg/SI
    final | 0 | 18 | 0 | +0.2% | 8.004 | 0.000 | u_wkey_buf.u_macro/wd_in[92]

The stage then counted 554 new instances, and a second run of the same steps
by hand showed that all of them are hold buffers (``hold23366`` onwards), so
the resizer's message of 18 undercounts them. The 1,105 nets on them had
already lost their wires in the repair (80,660 nets, 79,520 with wires), which
is why the stage found none to remove::

    eco: 554 new cells, 1105 nets changed, 0 wires removed
    NET scan_in[12] wire NULL special 0 iterms 1
    nets with wires: 79520 of 80660

The legalizer moved the 554 buffers by 15.6 um at most. Many sit on the scan
inputs' paths near their first flops, where the rows are full, and the router
fell slowly across the whole die instead of within a few patches::

    [INFO DRT-0199]   Number of violations = 1588.
    [INFO DRT-0199]   Number of violations = 1204.

In the third iteration it stopped on a scan input that had lost its access
point beside the new cells, and the stage unrouted that net and started the
router again from its first iteration, as written::

    [ERROR DRT-1231] Pin u_out_stream.entries\[1734\]_reg/SI does not have access point
    eco: unrouting _004580_ for u_out_stream.entries\[1734\]_reg/SI

Each of these first iterations takes about 20 minutes on 14 threads at 38 GB,
so the run was stopped there, and no repaired database exists.

Routed database without the repair
----------------------------------

To judge the rebuilt tree with extracted parasitics, the finishing script was
run by hand on the detailed-routed database, in a build folder of its own
(``flow/finish.tcl`` with ``BUILD_DIR`` pointing at a folder whose ``eco.odb``
is the routed database). This is not a build that ``make`` produces, and no
sign-off record was written from it. The block's own checks read it as
``make signoff`` would:

.. list-table:: Own clock check with the extracted SPEF (``make check-clocks``)
   :header-rows: 1

   * - Corner
     - ``clk`` at registers and SRAMs (ps)
     - Spread (ps)
     - SRAM clock pins (ps)
     - ``reg_clk`` mean against ``clk``'s (ps)
   * - SS
     - 372.2 to 421.2
     - 49.0
     - 372.2 to 400.7
     - +7.1
   * - TT
     - 269.7 to 316.6
     - 46.8
     - 269.7 to 289.5
     - -8.1
   * - FF
     - 210.7 to 263.8
     - 53.2
     - 210.7 to 226.3
     - -19.5

Every item passes at every corner, against 123.1 ps of spread and +36.3 ps for
``reg_clk`` at SS in the first pass. The routed wires moved the SS figures
little: the spread went from 43.1 to 49.0 ps and ``reg_clk`` from +4.4 to
+7.1 ps. The mean insertion at SS is 396.4 ps, against 478.9 ps before; the
delay buffers that even out the leaf groups keep it above the 300 ps that a
tree alone reaches on this kit. SLVT is 5.7% of 79,668 cells. The scan shift
through all 16 chains of this database's netlist passes::

    957 cycles at 5000 ps, 0 of 16 chains failed
    SCAN SHIFT PASS


The sign-off command then judged the same database with ``--only
slack,clocks,electrical``, as a partial run that gives no verdict on the block.
Setup, clock slew, clock skew, port skew and every electrical item pass, and
hold misses at every corner in both modes:

.. list-table:: Sign-off's figures, with its own extraction
   :header-rows: 1

   * - Figure
     - First full pass (*Whole sign-off on the routed block*)
     - Rebuilt tree, routed, without the repair stage
   * - Setup at SS (ps)
     - -4.5
     - +5.7 (``u_combine`` lane, ``partial_carry`` to ``product_sticky``)
   * - Hold at SS, TT, FF (ps)
     - -34.3, -29.0, -25.6
     - -24.1, -15.2, -13.2
   * - Endpoints missing hold at SS, TT, FF
     - 33, 29, 97
     - 21, 52, 162
   * - Clock slew at TT, worst pin (ps)
     - 99.4 on 14 pins
     - 53.2, no pin over 60
   * - Clock skew, latency (ps)
     - 87.8, 438
     - 44.2, 376
   * - Port skew at SS, ``clk`` (ps)
     -
     - 17.7 (at most 47.2)
   * - Electrical (slew, capacitance, port buffers)
     - one pin 1.2 ps over, two unbuffered scan inputs
     - pass

The hold misses at SS and TT start at ``scan_in[12]`` and end on a scan input,
and at FF the worst ends on the score SRAM's write data.

The flow leaves the setup of the scan inputs out of its own timing
(``read_flow_constraints``), since the functional mode holds ``scan_en`` low.
Sign-off times those paths in its ``shift`` mode at 5 ns, where the worst setup
slack at SS is +2.12 ns (``scan_lockup_0`` to ``u_in_stream.skid_data[20]_reg/SI``),
and in the functional mode through case analysis, where they are not
selected.

Open
----

- The repair stage has not yet finished on a routed block. Its 554 hold
  buffers are too many for a patch: the 8 ps margin on top of the constraints'
  8 ps uncertainty turns 185 missing endpoints into 447 repaired ones. The next
  steps are a smaller margin set from the measured gap to sign-off, hold
  buffers for the scan inputs placed at the pins rather than beside the first
  flops, and unrouting a net whose pin loses its access point before the router
  starts rather than after it stops.
- Hold on the routed database misses by 37.7 ps at SS, on scan inputs, by the
  flow's own extraction. The 10 ps margin at global route did not cover the
  change from the global-route estimate to the extracted wires on these paths
  (+9.4 ps at FF at global route).
- The whole sign-off was not run on this database; the figures above come
  from the block's own checks on a hand-run finish.
