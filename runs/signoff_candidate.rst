Sign-off of the first release candidate
=======================================

The whole flow ran once more, from an empty build folder on a clean clone, on a
new machine of 15 cores at 2.0 GHz, and then ``make signoff THREADS=13
CPUS=0-12 SIGNOFF_ARGS="--record -j 13"``. The stages from synthesis to
detailed routing ran with the scripts of commit 3d1075c (``make gds THREADS=12
CPUS=0-11``). The repair stage of that commit added two buffers for slew and
went into detailed routing, and was stopped (see below). The repair stage, the
finishing stage and the sign-off then ran at commit f7f1e87, whose flow inputs
differ from 3d1075c only in ``flow/eco.tcl`` and ``flow/eco.mk``. Figures
through an SRAM rest on its typical-only view and are estimates, and so are
power and IR drop.

Verdict
-------

The run found the routed netlist functionally different from the RTL, so this
candidate is not released::

    SIGNOFF FAIL semeru_ssm (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, the layout checks and the decks passed: slack (42 of 42 items),
routing, placement, macros, grid, drc, lvs, parasitics, corners, sdc,
constrained, exceptions and goals, with the die-area goal. The project's own
checks passed on the same database: the scan shift through all 16 chains of
``final.v`` (957 cycles at 5 ns), the four-state reset run, the floorplan check
on ``eco.odb`` (0 failed), and the clock check at SS, TT and FF.

Flow
----

Detailed routing took 2 h 55 min on 12 threads with a peak of 35.0 GB, against
84 to 90 minutes on the earlier machine, and reached zero violations in its
eighth iteration::

    [INFO DRT-0199]   Number of violations = 24131.
    [INFO DRT-0199]   Number of violations = 3557.
    [INFO DRT-0199]   Number of violations = 2517.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 30:46:08, elapsed time = 02:55:29, memory = 30462.59 (MB), peak = 34961.17 (MB)

The clock tree stage inserted 2,734 hold buffers and global routing 1,310 more,
4,044 in all (3,855 in *Routing of the rebuilt tree and repair on the routed
database*, 11,134 in the first full pass). Global routing ended with no
overflow and -1.6 ps of setup on the reset path before its repair.

The repair on the routed database found the block short of setup and hold
after extraction, and mended both by Vt swaps alone::

    eco_before: setup ss -4.2 ps
    eco_before: hold ss -10.7 ps
    eco_before: hold tt -9.4 ps
    eco_before: hold ff -7.6 ps
    eco_before: 66 hold endpoints, 126 slew and 0 capacitance violations
    eco: setup round 1, 38 of 44 cells on long paths swapped to a faster Vt
    eco: 622 cells swapped to regular Vt
    eco: 1 clock cells swapped
    eco: 0 new cells, 0 nets changed, 0 wires removed
    eco: setup ss 7.1 ps
    eco: hold ss 5.2 ps
    eco: hold tt 7.1 ps
    eco: hold ff 5.1 ps

The stage of commit 3d1075c had gone on to ``repair_design``, which found two
nets over the slew limit and buffered them (``[INFO RSZ-0038] Inserted 2
buffers in 2 nets``), and the router then started its pass over the whole die
for the four changed nets. At the router's speed on this machine that pass
alone would have taken over an hour, so the run was stopped. From commit
f1efe19 the stage adds cells only with ``ECO_ADD_CELLS=1``, and by default
leaves what the Vt swaps cannot mend to sign-off, where it stands as a pending
item.

Function
--------

The bench fails on the final netlist in every run and from every start, while
it passes on the synthesized netlist, and the equivalence check names 34
registers whose next state differs::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL output beat 2: expected user 02 last 0 data 0a42dd6b22eb222afd462559f51de2cd, seen user 02 last 0 data 0dc0eb001f401c00f8401740f000ec00 (run workload, cycle 1051, 992000)
    fail registers: 34 of 13264 registers' next states differ from the synthesised netlist: push_data[118]_reg, u_combine.g_lane[1].u_lane.partial_carry[7]_reg, u_combine.g_lane[1].u_lane.partial_sum[6]_reg, u_prefix.bank[872]_reg, u_prefix.g_lane[0].argument[11]_reg and 29 more

Power and IR drop could not be measured, since both need the workload to pass on
the final netlist.

The netlists of the placement, clock tree, global route, detailed route and
repair databases were written and compared instance by instance on the fan-in
of ``u_prefix.g_lane[0].argument[11]_reg``, following repair buffers back to
their logic. From synthesis to placement, from global to detailed routing and
through the repair only pins of commutative inputs were exchanged, apart from
Vt. Between placement and the clock tree one functional input changed its
driver::

    REAL _071436_ OA222x2_ASAP7_75t_L [('C1', 'u_prefix.bank[851]_reg', 'u_prefix.bank[242]_reg')]

``u_prefix.bank[851]_reg`` ended scan chain 1 before the chains were reordered
by clock leaf, and ``u_prefix.bank[242]_reg`` ends it afterwards. Its output
reached ``scan_out[1]`` through a repair buffer (``wire19079``, from
``repair_design`` at placement) that drives functional loads as well. To move
the chain's end, ``flow/scan_reorder.tcl`` reconnected the first buffer on the
way to the port, so the buffer and every functional load behind it moved to
the new last flop. The same happens wherever a chain's last flop reaches its
scan output through a shared buffer.

From commit 9bd123c the reorder moves only the buffers that serve the scan
output alone, and the stage stops with an error if any input other than a scan
input, or a buffer that serves only a scan output, ends on another net than
before. The check and the fix were tried on the placed database, with
``repair_design`` run ahead of the reorder as in the clock tree stage, in a
scratch session outside ``make``. With the old end-of-chain step the check
stopped the stage::

    scan reorder moved wire19079/A off _012883_
    scan reorder moved wire19099/A off _008577_
    ERROR: scan reorder moved 2 functional inputs to other nets

With the new step it passed, and the fan-in of
``u_prefix.g_lane[0].argument[11]_reg`` kept every driver of the placed
netlist.

The clock tree stage was then run again with ``make cts THREADS=14
CPUS=0-13`` on the candidate's placed database. With commit 9bd123c it stopped
in the new check on a buffer with no output net::

    Error: cts.tcl, 316 invalid command name "NULL"

From commit 64cd9e9 the check passes over such buffers, and the stage finished
in 43 minutes with the same tree as the candidate (``clk`` 431.1 to 486.2 ps
at the registers before repair, 2,734 hold buffers) and without a moved
functional input. Sign-off's equivalence check on that database (``signoff run
--only equiv -D stage=cts``) proved it equal to the synthesized netlist, with
``scan_en`` at 0::

    outputs pass 180 of 180 outputs proved equal to the synthesised netlist
    registers pass 13264 of 13264 registers' next states proved equal to the synthesised netlist
    clocks pass 13264 of 13264 registers' clocks and edges proved equal to the synthesised netlist
    macros pass 1251 of 1251 macro inputs proved equal to the synthesised netlist

Its only failing item was the pending row on equivalence, which had nothing
left to cover at that stage. Global routing, detailed routing, the repair on
the routed database and sign-off of the corrected flow have not been run. The clock tree and every later stage must be rebuilt.

Other misses
------------

Clock slew at TT is 67.7 ps at one clock pin against the 60 ps limit
(``u_combine.u_weighted_key.wkey_wdata[113]_reg/CLK``), in both modes. Data
slew is over 320 ps at 111, 113 and 120 pins at SS, TT and FF. The worst net is
driven by a ``BUFx10_ASAP7_75t_SL`` (``place17146``) and has 122 loads, with
393.8 ps at FF, which the global route estimate had kept under the limit.
``repair_design`` found two such nets in the stopped repair. They stand in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, TT, FF (ps, ``func``)
     - +7.1, +188.2, +268.8
   * - Hold slack at SS, TT, FF (ps, both modes)
     - +5.5, +7.2, +5.1
   * - ``clk`` arrival at its registers, own check at SS
     - 412.8 to 461.9 ps, spread 49.1 ps
   * - ``reg_clk`` mean from ``clk``'s, own check at SS, TT, FF
     - +4.0, -9.2, -19.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 67.7 ps at one pin
   * - Port-register skew (sign-off)
     - 21.2 ps
   * - Cells placed, of which SLVT
     - 80,944, 5.2%
   * - Cell area, utilization
     - 12,261 um^2, 42.1% of the core
   * - Wire length, vias
     - 604,888 um, 856,870
   * - Router violations, deck violations
     - 0, 0 (deck on 125 of 625 windows)
   * - Coverage, lines and branches
     - 99.3%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 100%
   * - Chunk cycles, handoff (bench on RTL)
     - 21,504, -9

The hand-off views of this database were built and compared as well
(``make views views-compare views-compare-bad``, one thread): every port arc
of the Liberty views lies within 1.64 ps of the block's own timing at SS and FF,
the LEF matches the DEF on all 410 pins, and the moved pin and the swapped
corner were rejected. They are views of a netlist that is known to be wrong and
are not handed off.

Not run: ``signoff run --release``, the drc check with other seeds, the power
and IR-drop figures, and the flow from the clock tree on with the corrected
reorder.
