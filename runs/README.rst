Flow runs
=========

Each row is one run of the flow in this repository, or of the sign-off command
on its output, at the stage it reached. Timing is at SS for setup, with 5% OCV,
the 10% derate on the SRAMs and ideal clocks before the clock tree, and at FF
for hold. WNS and TNS are setup figures of ``clk``, the only clock with failing
setup paths. Hold is the worst slack over both clocks.
The area is the design area with the nine SRAMs (12,640 um^2). Figures through
an SRAM rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - ``ARRAY_COLS``
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um^2)
   * - `first_synthesis`_
     - 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 25,315
   * - `first_synthesis`_
     - 2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 21,911
   * - `placement_four_columns`_
     - 4
     - global placement
     - -193.9
     - -37,275
     - 
     - not estimated
     - not run
     - 
   * - `placement_four_columns`_
     - 4
     - placement
     - -1.3
     - -8.2
     - +1.2
     - not estimated
     - not run
     - 27,587
   * - `placement_two_columns`_
     - 2
     - global placement
     - -143.3
     - -13,335
     - 
     - not estimated
     - not run
     - 23,577
   * - `placement_two_columns`_
     - 2
     - placement
     - -1.5
     - -11.8
     - -8.5
     - 0 (global route)
     - not run
     - 23,616
   * - `clock_tree_first`_
     - 2
     - clock tree, stopped in hold repair
     - -38.2
     - -857
     - -314.7
     - 
     - 
     - 
   * - `clock_tree_balanced`_
     - 2
     - clock tree with repair
     - -52.4
     - -1,087
     - +5.0
     - 
     - 
     - 25,040
   * - `routing_first`_
     - 2
     - global route
     - -68.9
     - -6,186
     - -30.8
     - 0
     - 
     - 25,040
   * - `routing_first`_
     - 2
     - detailed route, stopped after its second iteration
     - 
     - 
     - 
     - 
     - 28,501, then 4,438
     - 
   * - `early_constraints`_
     - 2
     - early sign-off on the placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - `rtl_freeze`_
     - 2
     - RTL freeze, W = 248.40 um
     - 
     - 
     - 
     - 
     - 
     - 23,134 (scan-inserted)
   * - `signoff_trial_placed`_
     - 2
     - whole sign-off on the placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - `rtl_match`_
     - 2
     - synthesis trial for the rtl check
     - 
     - 
     - 
     - 
     - 
     - 21,934

   * - `clock_gate_balance`_
     - 2
     - placement
     - -1.4
     - -7.5
     - 
     - 
     - 
     - 23,633
   * - `clock_gate_balance`_
     - 2
     - clock tree with gate balancing and repair
     - -20.5
     - -320
     - +1.9
     - 
     - 
     - 25,073
   * - `clock_gate_balance`_
     - 2
     - global route with repair
     - -22.5
     - -100
     - +4.4
     - 0
     - 
     - 25,168

   * - `routing_detailed`_
     - 2
     - detailed route and finishing
     - -4.5
     - -4.5
     - -21.9
     - 
     - 0 (router)
     - 25,168
   * - `signoff_routed`_, first run
     - 2
     - whole sign-off on the routed block
     - -4.5
     - -4.5
     - -34.3 (SS), -25.6 (FF)
     - 
     - 30,404 (routing check), 39,586 (deck)
     - 24,988

   * - `signoff_routed`_, second run
     - 2
     - whole sign-off on the routed block
     - -4.5
     - -4.5
     - -34.3 (SS), -25.6 (FF)
     - 
     - 0 (routing check and deck)
     - 24,988

   * - `clock_tree_rebuilt`_
     - 2
     - placement
     - -0.5
     - -0.9
     - 
     - 
     - 
     - 23,642
   * - `clock_tree_rebuilt`_
     - 2
     - clock tree rebuilt, scan chains reordered, repair
     - -1.6
     - -14.4
     - +4.8
     - 
     - 
     - 24,835
   * - `clock_tree_rebuilt`_
     - 2
     - global route with repair
     - -1.7
     - -8.9
     - +9.4
     - 0
     - 
     - 24,953

   * - `routing_rebuilt`_
     - 2
     - detailed route
     - +5.7 (extracted, flow)
     - 
     - -37.7 (SS), -21.8 (FF), extracted, flow
     - 
     - 0 (router)
     - 24,953
   * - `routing_rebuilt`_
     - 2
     - repair on the routed database
     - 
     - 
     - 
     - 
     - 1,588, then 1,204 (router), stopped by DRT-1231
     - 

   * - `routing_rebuilt`_
     - 2
     - sign-off ``--only slack,clocks,electrical`` on the routed database
       without the repair stage
     - +5.7
     - 0
     - -24.1 (SS), -13.2 (FF)
     - 
     - 
     - 24,953

   * - `eco_vt_swap`_
     - 2
     - repair on the routed database by Vt swap, no wire changed
     - +5.7 (extracted, flow)
     - 
     - +6.2 (SS), +3.8 (FF), extracted, flow
     - 
     - 0 (router, unchanged)
     - 24,953
   * - `eco_vt_swap`_
     - 2
     - sign-off ``--only slack,clocks,electrical`` after that repair
     - +5.7
     - 0
     - +6.2 (SS), +3.5 (FF)
     - 
     - 
     - 24,953

   * - `signoff_candidate`_
     - 2
     - global route with repair, on a new machine from an empty build
     - -1.6 (reset path)
     - -3.6
     - +10.0 (estimate)
     - 0
     - 
     - 25,082
   * - `signoff_candidate`_
     - 2
     - detailed route
     - 
     - 
     - 
     - 
     - 0 (router)
     - 25,082
   * - `signoff_candidate`_
     - 2
     - repair on the routed database by Vt swap, no wire changed
     - +7.1 (extracted, flow)
     - 
     - +5.2 (SS), +5.1 (FF), extracted, flow
     - 
     - 0 (router, unchanged)
     - 25,082
   * - `signoff_candidate`_
     - 2
     - whole sign-off, SIGNOFF FAIL on function (scan reorder)
     - +7.1
     - 0
     - +5.5 (SS), +5.1 (FF)
     - 
     - 0 (routing check and deck)
     - 24,902
   * - `global_route_splits`_
     - 2
     - global route, fanout limit 64 (stopped)
     - -26.5
     - -144
     - 
     - 0
     - not run
     - 
   * - `global_route_splits`_
     - 2
     - global route with split clock leaves and high-fanout nets (stopped in detailed route)
     - -3.3
     - 
     - +10.0 (estimate)
     - 0
     - not run
     - 
   * - `global_route_splits`_
     - 2
     - global route with split clock leaves, high-fanout and slow nets
     - -1.6
     - -6.8
     - +10.0 (estimate)
     - 0
     - 
     - 
   * - `signoff_release`_
     - 2
     - detailed route
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
   * - `signoff_release`_
     - 2
     - repair on the routed database by Vt swap, no wire changed
     - +5.1 (extracted, flow)
     - 
     - +4.6 (SS), +5.1 (FF), extracted, flow
     - 
     - 0 (router, unchanged)
     - 
   * - `signoff_release`_
     - 2
     - buffered repair on the routed database, 6 buffers (stopped in detailed route)
     - 
     - 
     - 
     - 
     - 1,906 (router, second iteration)
     - 
   * - `signoff_release`_
     - 2
     - whole sign-off, SIGNOFF FAIL on pending rows with nothing under them and one slew pin
     - +5.1
     - 0
     - +4.9 (SS), +5.1 (FF)
     - 
     - 0 (routing check and deck)
     - 24,608
   * - `signoff_release`_
     - 2
     - whole sign-off of release 1.0, commit 7b755af
     - +5.1
     - 0
     - +4.9 (SS), +5.1 (FF)
     - 
     - 0 (routing check and deck)
     - 24,608
   * - `global_route_slew_margin`_
     - 2
     - global route, slew copies moved to their drivers (stopped)
     - -0.5
     - -0.5
     - +9.6
     - 0
     - 
     - 25,041
   * - `global_route_slew_margin`_
     - 2
     - global route, slew repaired 12% under the limit
     - -0.5
     - -0.5
     - +9.5
     - 0
     - 
     - 25,045
   * - `signoff_release_1_1`_
     - 2
     - detailed route and repair by Vt swap
     - +2.3 (extracted, flow)
     - 
     - +6.7 (SS), +4.7 (FF), extracted, flow
     - 
     - 0 (router)
     - 
   * - `signoff_release_1_1`_
     - 2
     - whole sign-off of b1a826a, SIGNOFF FAIL on the stale pending row, own clock check 60.7 ps
     - +2.3
     - 0
     - +7.0 (SS), +5.0 (FF)
     - 
     - 0 (routing check and deck)
     - 24,865
   * - `signoff_release_1_1`_
     - 2
     - repair with clock leaf swaps for the spread (55.9 ps)
     - +2.3 (extracted, flow)
     - 
     - +6.7 (SS), +4.7 (FF), extracted, flow
     - 
     - 0 (router, unchanged)
     - 
   * - `signoff_release_1_1`_
     - 2
     - whole sign-off of e67f86f, SIGNOFF PASS
     - +2.3
     - 0
     - +7.0 (SS), +5.0 (FF)
     - 
     - 0 (routing check and deck)
     - 24,865
   * - `signoff_release_1_1`_
     - 2
     - release bars on release 1.1, commit 21a9276, SIGNOFF PASS
     - +2.3
     - 0
     - +7.0 (SS), +5.0 (FF)
     - 
     - 0 (routing check and deck)
     - 24,865
   * - `rebuild_release_1_1`_
     - 2
     - clock tree before repair, rebuilt placement (pins in name order), 0f0d9d1
     - -86.0
     - -8,224
     - -50.0 (FF, before repair)
     - not estimated
     - 
     - 
   * - `rebuild_release_1_1`_
     - 2
     - global route, 0f0d9d1 (first route)
     - 0.0
     - 0
     - +10.0 (flow margin)
     - 0
     - 
     - 
   * - `signoff_release_1_2`_
     - 2
     - clock tree, 801b467, after repair
     - +0.0
     - 0
     - +5.0 (flow margin), 1,316 hold buffers
     - not estimated
     - 
     - 
   * - `signoff_release_1_2`_
     - 2
     - global route, 2edf655
     - 0.0
     - 0
     - +10.0 (flow margin), 2,124 hold buffers in all
     - 0
     - 
     - 
   * - `signoff_release_1_2`_
     - 2
     - detailed route and repair by Vt swap
     - +1.0 (extracted, flow)
     - 
     - +5.9 (SS), +5.0 (FF), extracted, flow
     - 
     - 0 (router)
     - 
   * - `signoff_release_1_2`_
     - 2
     - make signoff from empty, record; release bars on release 1.2, commit 28110ad, SIGNOFF PASS
     - +1.0
     - 0
     - +5.7 (SS), +5.0 (FF)
     - 
     - 0 (routing check and deck)
     - 24,680
   * - `eco_route_trace`_
     - 2
     - routing of 12 and 14 changed nets on a copy of release 1.2
     - 
     - 
     - 
     - 
     - 931 (stock router), 0 (held nets)
     - 
   * - `eco1_release_1_3`_
     - 2
     - ECO 1 on release 1.2's routed database, make eco1-signoff, SIGNOFF FAIL (routing, drc, electrical)
     - +2.4
     - 0
     - +9.9 (SS), +5.2 (FF)
     - 
     - 467 corner-spacing markers (routing check)
     - 24,794
   * - `eco1_release_1_3`_
     - 2
     - ECO 1, second build (check rounds, stitching by link cost, slew buffers), make eco1-signoff at fb76d00, SIGNOFF FAIL (routing, drc open)
     - +2.4
     - 0
     - +9.4 (SS), +5.1 (FF)
     - 
     - 487 corner-spacing markers (routing check)
     - 24,795
   * - `eco1_release_1_3`_
     - 2
     - ECO 1, third build (fresh-session check and routing rounds) at 49071be, stage logs only, rerouting not converged, not signed off
     - +2.8 (repair estimate)
     - 0
     - +9.4 (SS), +5.1 (FF), repair estimate
     - 
     - 493 corner-spacing markers (fresh check, release's left out)
     - 
   * - `eco1_release_1_3`_
     - 2
     - ECO 1, fourth build (held wires as core wires, five clean-up rounds), make eco1-signoff at 63b5c88, SIGNOFF PASS
     - +2.4
     - 0
     - +9.7 (SS), +5.3 (FF)
     - 
     - 0 (routing check and deck)
     - 24,796
   * - `eco1_release_1_3`_
     - 2
     - ECO 1, fifth build (clearance from the clock trunks), make eco1-signoff at 376ce7d, SIGNOFF PASS, release 1.3
     - +2.8
     - 0
     - +5.0 (SS), +5.3 (FF)
     - 
     - 0 (routing check and deck)
     - 24,795
   * - `release_1_4`_
     - 2
     - clock tree, repaired RTL, builder's late branch kept (first build, stopped at global route)
     - -93.9 (before repair)
     - -33,242
     - 
     - not estimated
     - 
     - 
   * - `release_1_4`_
     - 2
     - clock tree with late branches shortened, after repair
     - +0.3
     - 0
     - +5.0 (flow margin), 1,086 hold buffers
     - not estimated
     - 
     - 25,065
   * - `release_1_4`_
     - 2
     - global route with repair
     - +0.1
     - 0
     - +10.0 (flow margin), 1,809 hold buffers in all
     - 0
     - 
     - 
   * - `release_1_4`_
     - 2
     - detailed route, repair by Vt swap, signoff --record, SIGNOFF PASS, release 1.4
     - +4.8
     - 0
     - +10.0 (SS), +4.2 (FF)
     - 
     - 0 (router and routing check)
     - 25,121
   * - `release_1_4`_
     - 2
     - the same build: signoff --release at 116a154, SIGNOFF PASS (29 passed); hand-off views built and compared
     - +4.8
     - 0
     - +10.0 (SS), +4.2 (FF)
     - 
     - 0 (routing check and deck)
     - 25,121
   * - `release_1_4`_
     - 2
     - second build to GDS from empty at 116a154: every stage result equal to the first build's
     - +4.8 (flow estimate)
     - 0
     - +4.0 (FF, flow estimate)
     - 0
     - 0 (router)
     - 25,121

.. _first_synthesis: first_synthesis.rst
.. _release_1_4: release_1_4.rst
.. _eco_route_trace: eco_route_trace.rst
.. _eco1_release_1_3: eco1_release_1_3.rst
.. _placement_four_columns: placement_four_columns.rst
.. _placement_two_columns: placement_two_columns.rst
.. _clock_tree_first: clock_tree_first.rst
.. _clock_tree_balanced: clock_tree_balanced.rst
.. _routing_first: routing_first.rst
.. _early_constraints: early_constraints.rst
.. _rtl_freeze: rtl_freeze.rst
.. _signoff_trial_placed: signoff_trial_placed.rst
.. _rtl_match: rtl_match.rst
.. _clock_gate_balance: clock_gate_balance.rst
.. _routing_detailed: routing_detailed.rst
.. _signoff_routed: signoff_routed.rst
.. _clock_tree_rebuilt: clock_tree_rebuilt.rst
.. _routing_rebuilt: routing_rebuilt.rst
.. _eco_vt_swap: eco_vt_swap.rst
.. _signoff_candidate: signoff_candidate.rst
.. _global_route_splits: global_route_splits.rst
.. _signoff_release: signoff_release.rst
.. _global_route_slew_margin: global_route_slew_margin.rst
.. _signoff_release_1_1: signoff_release_1_1.rst
.. _rebuild_release_1_1: rebuild_release_1_1.rst
.. _signoff_release_1_2: signoff_release_1_2.rst
