Hold repair by Vt swap on the routed database
=============================================

The ``eco`` stage of commit b260b46 repaired hold with buffers and then routed
the changed nets again, and it never finished on the routed block (*Routing of
the rebuilt tree and repair on the routed database*). From commit c67615a it
repairs by changing the threshold voltage of cells that are already placed and
routed, so that no wire moves. All runs below start from the routed database of
that record (``detailed_route.odb``, 0 router violations), in a scratch build
folder, on 8 or 3 threads. Figures through an SRAM rest on its typical-only view
and are estimates.

Causes
------

Two causes made the buffered repair large and slow.

The stage read the constraints before the extracted parasitics. The port
budgets are set against the registers' mean clock arrival when the
constraints are read, so the flow put them on a reference register picked from
placement estimates, while sign-off picks it from the extracted network. The
same routed database read -37.7 ps of hold at SS in the flow and -24.1 ps at
sign-off. With the constraints read after the SPEF, a session with sign-off's
own parasitics reads within 2 ps of sign-off's figures::

    after-spef sdc: hold ss -22.1 ps at u_combine.state_captured[127]_reg/SI
    after-spef sdc: hold tt -14.3 ps at u_combine.state_captured[127]_reg/SI
    after-spef sdc: hold ff -13.2 ps at u_score_buf.u_macro/wd_in[122]

The router passes over the whole die whenever it runs on a routed database,
and it met between 1,600 and 2,000 violations in its first pass however few
nets had changed. A run with 860 Vt swaps and 19 hold buffers (38 nets without
wires) counted its violations in the same steps as the run with 554 buffers
(1,105 nets)::

    554 buffers:  Completing 30% with 609 violations ... 60% with 1093 ... 80% with 1412 ... 100% with 1570
    19 buffers:   Completing 30% with 659 violations ... 60% with 1091 ... 80% with 1457 ... 100% with 1629
    [INFO DRT-0199]   Number of violations = 2035.
    Viol/Layer          M1     M2     V2     M3  ...
    Metal Spacing      497    692      0     38  ...

The first pass took 34.7 minutes on 8 threads with a peak of 35.6 GB, and the
run was stopped in the second pass to free the memory for the next detailed
route. Where these violations come from was not found. They are not from the
changed nets, so an ECO that routes anything costs about as much as a full
detailed route.

Fix
---

The stage now reads the constraints after the SPEF and repairs in three steps
that keep every pin where it was, since the kit's L, SL and R cells differ only
in their implant layers:

- Setup paths short of 2 ps get faster Vt (L to SL, R to L) wherever the cell
  keeps the hold margin and 10 ps more.
- Every cell on a hold path short of the margin (``ECO_HOLD_MARGIN``, 5 ps on
  top of the 8 ps uncertainty) goes to regular Vt, where its outputs keep
  60 ps of setup slack.
- Where that is not enough, clock buffers used only by the capturing branch go
  to SLVT and those used only by the launching branch to regular Vt. A swap
  stays only if it shortens the hold shortfall of the whole block by at least
  0.5 ps and costs no setup. The root buffers at the clock ports are left
  alone.

Buffers, resizing and routing remain for outright misses only. On this database
none were needed, so the stage wrote ``eco.odb`` with the router's wires
unchanged, in 13 minutes on 3 threads and 4.5 GB::

    eco: 921 cells swapped to regular Vt
    eco_vt_swap: hold ss -9.0 ps
    eco_vt_swap: hold tt -7.3 ps
    eco_vt_swap: hold ff -7.8 ps
    eco: clock cell sram_clock_buffer_2 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, hold shortfall 77.0 to 44.2 ps
    eco: 15 clock cells swapped
    eco: 0 new cells, 0 nets changed, 0 wires removed
    eco: setup ss 5.7 ps
    eco: hold ss 6.2 ps
    eco: hold tt 5.1 ps
    eco: hold ff 3.8 ps

The data swaps left one scan input (``scan_in[12]`` to
``u_combine.state_captured[127]_reg``) and seven score-buffer write-data bits.
The clock swaps took the first register's branch (a gate, a leaf buffer and four
delay buffers) and the score SRAM's clock chain (its pin buffer and three links)
to SLVT, so that the scan flop and the score SRAM are clocked earlier.

Failed attempts
---------------

- Two runs of the clock step stopped with a segmentation fault. The step kept
  the timing paths of the first search and read them after swapping cells,
  which frees them. It now lists the clock cells of every path first.
- The first finishing run stopped because the filler placer found no regular-Vt
  filler beside the swapped cells (``[ERROR DPL-0050] No fillers found for
  RVTN``). The regular-Vt fillers are now in the list.
- The scratch runs read the later of the kit's two FF files of the regular-Vt
  simple cells as well, which sign-off does not read. The lists now leave it
  out. The figures above come from runs with it.

Results
-------

.. list-table:: Routed database of the rebuilt tree, before and after the stage
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS (ps), flow
     - +5.7
     - +5.7
   * - Hold at SS, TT, FF (ps), flow
     - -22.1, -14.3, -13.2
     - +6.2, +5.1, +3.8
   * - Endpoints missing hold, flow
     - 165
     - 0
   * - Cells swapped to regular Vt
     -
     - 921
   * - Clock cells swapped
     -
     - 15 (all to SLVT)
   * - New cells, nets routed again
     - 554 and 1,105 with buffers
     - 0 and 0

Sign-off on the repaired database
---------------------------------

The repaired database was finished (``make finish gds``, 3 threads) and judged
by ``signoff run --only slack,clocks,electrical -j 2``. Every timing item
passed, and only the six pending hold rows failed, because nothing failed under
them any more::

    PASS  electrical   13 of 13 items passed, 555 s
    FAIL  slack        42 of 48 items passed, 556 s
            fail pending/hold/func/SS: nothing fails under the pending row semeru_ssm:slack:hold/func/SS: remove the row
    PASS  clocks       16 of 16 items passed, 1267 s
    figures: period_ns=0.943 setup_slack_ns=0.00568 hold_slack_ns=0.003547

.. list-table:: Sign-off, routed database of the rebuilt tree
   :header-rows: 1

   * - Figure
     - Without the stage
     - With the stage
   * - Setup at SS (ps)
     - +5.7
     - +5.7
   * - Hold at SS, TT, FF (ps), both modes
     - -24.1, -15.2, -13.2
     - +6.2, +5.1, +3.5
   * - Clock slew at TT (ps, limit 60)
     - 53.2
     - 53.1
   * - Port-register skew of ``clk`` at SS (ps, limit 47.2)
     -
     - 22.5
   * - Electrical items
     - pass
     - pass

The block's own checks passed on the same database: the scan shift through all
16 chains of ``final.v`` (957 cycles at 5 ns), and the clock check at SS, TT and
FF with the extracted SPEF (``clk`` 368.0 to 415.6 ps at SS, a spread of
47.6 ps, and ``reg_clk`` +9.2, -7.0 and -18.9 ps from ``clk``'s mean at SS, TT
and FF; SLVT 5.8%). Design rules, LVS and the other groups were not run on this
database. The whole sign-off of the flow with this stage is recorded in
*Sign-off of the release*.
