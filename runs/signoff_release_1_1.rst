Sign-off of release 1.1
=======================

The flow was rebuilt from an empty build folder on a machine of 15 cores, every
stage at ``THREADS=13 CPUS=0-12``. Synthesis to global routing ran with the
scripts of commit b1a826a (*Global route with a slew margin*), and ``make
signoff THREADS=13 CPUS=0-12 SIGNOFF_ARGS="--record -j 13"`` on a clean clone
of that commit, with a copy of the build folder, ran detailed routing, the
repair stage, the finish and the sign-off command. Release 1.0 ran synthesis
to the clock tree on 12 threads, so its placement and tree differ from this
one. Figures through an SRAM rest on its typical-only view and are estimates,
and so are power and IR drop.

Detailed routing
----------------

The router reached zero violations in its fifth iteration, in 65 minutes on 13
threads with a peak of 36.7 GB, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 30059.
    [INFO DRT-0199]   Number of violations = 3409.
    [INFO DRT-0199]   Number of violations = 183.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:20:19, elapsed time = 01:04:45, memory = 32106.05 (MB), peak = 36747.20 (MB)

The repair stage found no slew pin over the limit on the extracted wires, and
its Vt swaps mended setup and hold::

    eco_before: setup ss -5.1 ps
    eco_before: hold ss -14.6 ps
    eco_before: hold ff -5.9 ps
    eco_before: 38 hold endpoints, 0 slew and 0 capacitance violations
    eco: 433 cells swapped to regular Vt
    eco: 3 clock cells swapped
    eco: setup ss 2.3 ps
    eco: hold ff 4.7 ps

First sign-off: the stale slew row and the clock spread
-------------------------------------------------------

The sign-off command passed every check but one item, the pending row of
release 1.0's slew pin, under which nothing failed any more. The worst data
slew was 283.3 ps at SS, against 321 ps in release 1.0::

    SIGNOFF FAIL semeru_ssm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row semeru_ssm:electrical:slew/*: remove the row

The project's clock check then failed at SS. The clock tree of this placement
spread 53.1 ps over ``clk``'s registers in the clock tree stage's estimate and 60.7 ps
once routed and extracted, against the block's own 60 ps::

    FAIL clk: 13182 registers, insertion 379.8 to 440.5 ps, mean 404.3, skew 60.7 ps

The latest registers were ``u_combine.block_value`` bits behind two of the
``g_high_tile`` clock gates, and the earliest were ``wkey_wdata`` bits behind a
split of the weighted-key gate. The same extremes were found on the routed
database before the repair stage, so the Vt swaps did not cause them. Both
ends had slack to spare (hold into ``block_value[634]_reg`` 51.4 ps at SS,
setup into ``wkey_wdata[112]_reg`` 62.4 ps).

From commit e67f86f the repair stage holds ``clk``'s registers inside a window
of 57 ps around the middle of their spread. The leaf buffers of registers
outside it, then their parents, take a faster Vt (late registers) or regular Vt
(early ones), and each swap is kept only when registers move into the window
and setup and hold do not get worse. On the same routed database ten leaf
buffers were swapped, and setup and hold did not move::

    eco: clk registers 379.8 to 440.5 ps, spread 60.7 ps
    eco: clock cell clkbuf_2_1__f_u_combine.g_high_tile[2].g_high_feature[4].high_clk from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, spread excess 41.0 to 30.2 ps
    eco: clock cell clkbuf_1_0__f_u_combine.u_weighted_key.high_clk_split31 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, spread excess 6.4 to 0.0 ps
    eco: 10 clock cells swapped for spread, clk registers 381.7 to 437.6 ps, spread 55.9 ps

Sign-off of commit e67f86f
--------------------------

Commit a5453cd removed the pending row, and commit e67f86f added the spread
repair. ``make signoff THREADS=13 CPUS=0-12 SIGNOFF_ARGS="--record -j 13"`` on a
clean clone of e67f86f then rebuilt only the GDS, since its build folder was a
copy of one in which the repair stage and the finish had already run with that
commit's script (``make -f flow/Makefile finish THREADS=13 CPUS=0-12``). The
sign-off command took 27 minutes::

    SIGNOFF PASS semeru_ssm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same database: the scan shift through
all 16 chains of ``final.v`` (957 cycles at 5 ns, 0 of 16 chains failed), the
four-state reset run, the floorplan check on ``eco.odb`` (0 failed) and the
clock and SLVT check at SS, TT and FF::

    PASS clk: 13182 registers, insertion 381.7 to 437.6 ps, mean 404.3, skew 55.9 ps
    PASS reg_clk mean insertion -4.3 ps from clk's, within 30 ps
    PASS clk: 13182 registers, insertion 278.9 to 327.7 ps, mean 305.6, skew 48.8 ps
    PASS clk: 13182 registers, insertion 217.4 to 272.4 ps, mean 250.5, skew 55.0 ps
    PASS reg_clk mean insertion -22.9 ps from clk's, within 30 ps

Its figures were committed to ``runs/signoff.csv`` in commit 21a9276, which
is release 1.1.

Release bars
------------

``signoff run signoff/semeru_ssm.toml --release -j 13`` was then run on a clean
clone of commit 21a9276, with a copy of the same build folder (30 minutes).
Under the release bars the recorded figures are compared with the run's own,
and all 19 were within their tolerance::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS semeru_ssm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views were built from this database (*Hand-off views against the
block*).

The design-rule deck judges 125 of the die's 625 windows a run. The drc check
was run again with two further seeds (``signoff run signoff/semeru_ssm.toml
--only drc --seed N --out build/signoff_drcN``, on 2 and 5 cores) on the GDS
streamed from the same ``final.def`` in a clone of e67f86f, which KLayout's
layout comparison found equal to the release run's GDS. Neither found a
violation::

    seed 2: PASS  drc          3 of 3 items passed, 2428 s
            note: 62420 markers lie in 20 rules that stock blocks break too, and are not judged
    seed 3: PASS  drc          3 of 3 items passed, 1050 s
            note: 61547 markers lie in 20 rules that stock blocks break too, and are not judged

So 375 window draws have been judged on this database. The draws may overlap,
and their overlap was not counted, so at most 60% of the die has been judged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, TT, FF (ps, ``func``)
     - +5.1, +211.6, +289.4
     - +2.3, +180.7, +266.5
   * - Hold slack at SS, TT, FF (ps, both modes)
     - +4.9, +8.0, +5.1
     - +7.0, +6.0, +5.0
   * - ``clk`` at its registers, own check at SS
     - 360.0 to 402.5 ps, spread 42.5 ps
     - 381.7 to 437.6 ps, spread 55.9 ps
   * - ``reg_clk`` mean from ``clk``'s, own check at SS, TT, FF
     - -5.9, -16.7, -25.1 ps
     - -4.3, -14.3, -22.9 ps
   * - Clock slew at TT (limit 60 ps)
     - 38.0 ps
     - 42.1 ps
   * - Data slew (limit 320 ps)
     - 321 ps at SS, 1 pin over
     - 283.3 ps at SS, none over
   * - Port-register skew (sign-off)
     - 18.2 ps
     - 18.4 ps
   * - Function of the final netlist
     - equal to the synthesized netlist and the RTL, bench passes
     - equal to the synthesized netlist and the RTL, bench passes
   * - Cells placed, hold buffers, SLVT
     - 78,144, 3,296, 5.0%
     - 80,632, 4,239, 6.6%
   * - Cell area, utilization
     - 11,968 um^2, 41.6% of the core
     - 12,225 um^2, 42.0% of the core
   * - Wire length, vias
     - 600,243 um, 865,275
     - 609,597 um, 882,916
   * - Power at TT on the workload
     - 87.8 mW, of which 63.2 mW in the SRAMs (estimate)
     - 88.1 mW, of which 63.2 mW in the SRAMs (estimate)
   * - IR drop, VDD and VSS
     - 1.23% and 0.89% (estimate)
     - 1.21% and 0.89% (estimate)
   * - Router violations, deck violations
     - 0, 0 (deck on 125 of 625 windows)
     - 0, 0 (deck on 125 of 625 windows)
   * - Coverage, lines and branches
     - 99.3%, 99.6%
     - 99.3%, 99.6%
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - Chunk cycles, handoff (bench)
     - 21,504, -9
     - 21,504, -9
   * - Sign-off
     - SIGNOFF OPEN, one slew pin
     - SIGNOFF PASS

The tree of this placement is later and wider than release 1.0's, and needs
more hold buffers (4,239 against 3,296). Both fit the block's own clock limits,
but the spread at SS is held under 60 ps only by the repair stage's leaf swaps,
with 4.1 ps to spare.
