Timing repair on the routed database
====================================

The ``eco`` stage (``flow/eco.tcl``) repairs slew, setup and hold on the
detailed-routed database and routes only the nets that the repair changed. It
reads ``detailed_route.odb`` with every corner that ``read_libraries`` defines,
extracts the routed wires and reads the SPEF at each corner, repairs inside an
incremental global route, legalizes the new and resized cells with every other
cell locked, removes the wires of the changed nets and routes them again. It
then extracts once more, reports and writes ``eco.odb``, which finishing reads.
The stage stops on any violation left by the detailed router and on any antenna
violation left after repair.

The trial below is a trial on the routed database of the first full pass
(*Detailed routing to zero violations*), which was routed by the earlier flow,
run by hand with the current constraints and not through ``make``. It repaired
the block and reached the detailed router, which was stopped at the memory
budget of the machine, so the stage has not yet been seen to finish. Figures
through an SRAM rest on its typical-only view and are estimates.

Failed attempts of the first pass
---------------------------------

Three repairs on the routed database failed during the first pass.

Rebuffering stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18252/Y' and net 'net18252' at grid (71535, 126825): found route to 1 pins, expected 2

Setup repair rebuffers a net along its global route. On a database read back
from disk the incremental global router holds the routes only as the guides
left by global routing, and these no longer connect every pin of a net that
was repaired after global routing.

With sizing for setup and 24 hold buffers, detailed placement was free to move
every cell. It moved enough neighbours that the wires of 1,007 nets were
removed, and the detailed router counted 1,569,906 violations by 60% of its
first iteration. The run was stopped. Its extraction had also run on the same
database, and extraction drops the router's minimum-area patches from every
wire (found later by the finishing stage), so the untouched nets came back to
the router without them. The share of each cause was not measured.

Vt swap and sizing alone, outside an incremental global route, crashed in the
global router's database callback (``grt::GlobalRouter::addDirtyNet``). Inside
one, the resizer chose a larger drive strength of another width, because the
kit's Liberty gives no cell footprints and ``-match_cell_footprint`` therefore
holds nothing. That stage rejected any cell that changed its footprint::

    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    Error: eco.tcl, 41 eco: a cell was added, moved or changed its footprint

What the stage does differently
-------------------------------

- Setup is repaired by Vt swap and sizing only (``-skip_buffering``,
  ``-skip_gate_cloning``, ``-skip_pin_swap``, ``-skip_buffer_removal``), so no
  move reads the global routes. Slew repair and hold buffers place their own
  cells and need no route.
- A resized cell may change its width. Every cell whose master keeps its pins
  (unchanged, or a Vt swap between the L and SL libraries) is set ``LOCKED``
  for ``detailed_placement`` and ``PLACED`` again afterwards, so only new and
  resized cells move.
- Each wire is copied to its net's global wire before extraction and restored
  after the SPEF has been read, so the router's patches survive both
  extractions.
- Only the nets on new, resized or moved cells lose their wires. A pin of an
  untouched net that loses its access point (DRT-1231) has its net unrouted as
  well, and routing starts again, at most three times.
- The hold margin is ``ECO_HOLD_MARGIN`` (8 ps unless set), on top of the 8 ps
  hold uncertainty of the constraints.

Trial run
---------

Two trial runs were made in a scratch build folder on 4 threads, both on the
routed database of the first full pass. Run A used the corners SS and FF, which
were all that ``read_libraries`` defined at the time, and went on into detailed
routing. Run B used SS, TT and FF and stopped at the detailed router by a
wrapper that reports the repaired timing there instead, on the extracted
parasitics of the unchanged nets and wire-load estimates for the changed ones
(EST-0027). The repair was nearly the same in both (2,106 and 2,108 hold
buffers).

.. list-table:: Run B, SS, TT and FF
   :header-rows: 1

   * - Figure
     - Routed and extracted
     - Repaired, before routing
   * - Setup WNS at SS (ps)
     - -4.5
     - +2.4
   * - Hold WNS at SS (ps)
     - -27.1
     - +9.6
   * - Hold WNS at TT (ps)
     - -25.5
     - +8.5
   * - Hold WNS at FF (ps)
     - -21.9
     - +8.0
   * - Endpoints missing hold, all corners
     - 100
     - 0
   * - Slew violations
     - 1
     - 0
   * - Capacitance violations
     - 0
     - 0
   * - Buffers added
     -
     - 4 for slew, 2,108 for hold
   * - Cells resized
     -
     - 2 (one larger, one Vt swap)
   * - Nets changed, wires removed
     -
     - 4,165 and 2,053
   * - Detailed-route violations
     -
     - not reached
   * - Run time, peak memory
     -
     - 6.0 min, 4.2 GB to the router

The setup endpoint is the PE product register of the first pass. Hold repair
sees 2,019 endpoints below the 8 ps margin, against the 100 that miss, and the
margin is what sets the number of buffers::

    [INFO RSZ-0046] Found 2019 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2108 hold buffers.

With the old cells locked, the legalizer moved only the 2,113 new and resized
cells, by 11.1 um at most, and the wire length estimate did not change::

    Total cells:                    2113
    max displacement           11.1 u
    delta HPWL                    0 %

The copy of the wires was checked on its own. A DEF written from the routed
database holds 141,315 ``RECT`` statements. After extraction it holds 418 (the
via definitions), and after the wires are restored it is identical to the
first, byte for byte.

In run A the detailed router took 12 minutes for pin access, then started its
first iteration over the whole die, which it does whenever the database has
routed nets. It reported no violations at 10% of that iteration, after 5.2
minutes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:05:12, memory = 19077.02 (MB).

Its resident size was still rising, from 3.8 GB during pin access to 30.6 GB
28 minutes into the run (10 minutes into the iteration). The run was stopped
there, at the memory budget of the machine's shared runs. The router keeps the
results of a whole batch of about a thousand workers, so its memory does not
fall with fewer threads. On 14 threads the full route of the first pass peaked
at 36.8 GB, and the incremental one is on the same course. At 10% in 5.2
minutes the first iteration alone would take about 50 minutes on 4 threads.

What stays open
---------------

- Detailed routing of the changed nets has not been completed, so the stage has
  not yet written ``eco.odb`` with real wires, and the violation count, the
  antenna check, the second extraction and the routed slack after the repair
  are not measured. The routing needs about as much memory as a full detailed
  route of the block (about 37 GB), whatever the thread count.
- The retry after DRT-1231 has not been exercised, because the router never
  got that far. The steps after routing (antenna check, second extraction,
  constraint check, reports and ``write_stage``) ran once in a wrapper that
  left the router out. They completed, but on a database with 2,053 nets
  unrouted, so their timing figures mean nothing and are not given.
- The 8 ps hold margin comes on top of the 8 ps hold uncertainty of the
  constraints and turns 100 failing endpoints into 2,108 buffers and 4,165
  changed nets. A smaller ``ECO_HOLD_MARGIN`` would keep the change smaller
  but leaves less for the difference between the flow's hold figures and
  sign-off's.
- The fanout count of OpenSTA (``sta::max_fanout_violation_count``) crashed the
  tool with a segmentation fault in ``sta::CheckFanouts::check`` on this
  database, so the stage reports slew and capacitance only.
- The repaired figures above rest on wire-load estimates for the changed nets.

The stage's first run inside ``make``, on the routed database of the rebuilt
clock tree, is recorded in *Routing of the rebuilt tree and repair on the
routed database*. It repaired hold with 554 buffers (the resizer's message says
18), whose 1,105 nets had already lost their wires in the repair, and its
router stopped on DRT-1231 in its third pass, so the stage has still not
finished on a routed block.

From commit c67615a the stage repairs by changing the threshold voltage of
placed cells first and adds buffers only for what that leaves, so that on the
routed block it writes ``eco.odb`` without routing (*Hold repair by Vt swap on
the routed database*). The buffered repair described here remains as its
fallback, and its routing stays as slow as recorded above.
