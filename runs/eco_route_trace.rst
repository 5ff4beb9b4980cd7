Routing of an ECO's changed nets on the routed database
=======================================================

The buffered repair of release 1.0 (*Buffered repair on the routed database*)
unrouted 12 nets and then met about 2,000 metal spacing violations on M1 and M2
across the whole die, at 15 minutes and 38 GB a pass. The runs below trace
where those violations come from and route the changed nets of an ECO without
touching any other wire. All of them start from a copy of release 1.2's
``final.odb`` in a scratch build folder, on 8 threads. The fill was removed,
six ``BUFx2_ASAP7_75t_L`` were inserted with ``insert_buffer`` on data nets
with two to four loads, one in each sixth of the die, and the buffers were
legalized with every other cell locked and two sites of padding. The 12 nets
on the new cells lost their wires inside ``global_route -start_incremental``
and ``-end_incremental``, and the result was written as the starting database
of both routes.

Cause
-----

The violations do not come from the changed nets or from extraction. The
stock router, run once on that database (``detailed_route``, no extraction in
the session), counted them as before, long before it reached the new cells'
region, and stopped in its first pass on a pin that no change came near::

    Completing 30% with 426 violations.
    Completing 60% with 684 violations.
    Completing 90% with 931 violations.
    [ERROR DRT-1231] Pin u_prefix.bank\[129\]_reg/SE does not have access point

That register sits at (23.7, 86.9) um, about 40 um from the nearest new
buffer, and its scan enable net was not touched. Whenever a net still has its
wire, the router takes that wire as initial routing. Its first three passes
then route only the nets without wires but check every wire on the die, so
they report markers on wiring that they cannot rip up, and from the fourth
pass on the router rips up the nets around each marker, wherever it lies. The
extraction in ``flow/eco.tcl`` is not the source. The wires of release 1.2's
``eco.odb``, which went through two copy, extraction and restore cycles, equal
those of ``detailed_route.odb`` on every one of the 78,814 signal nets
(segments, vias and patch anchors). Missing guides are not the source either,
since every routed net had its guides before and after the incremental global
route.

Why the router finds violations in the wiring that it left clean has not been
found. One lead is the pin access table that the full route stores in the
database. A Vt swap or a new cell resets the entry of its own instance only,
and the router then mixes stored and new entries. With every other net held
(below), the router crashed at the end, while writing that table back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

It finished once the table was cleared for every instance. A stock route with
the table cleared was not run, so it is not known whether the table also
causes the markers.

Fix
---

``flow/eco_route.tcl`` routes only the listed nets and holds every other one.
``eco_route {nets}`` copies each held net's wire to the net's global wire and
gives it the same shapes as special wires, so the router reads them as fixed
shapes of that net. The procedure also keeps the held nets' guides aside,
clears the pin access table, runs ``global_route`` for the listed nets and then
``detailed_route`` with a few iterations. Afterwards the wires and guides are
put back. It compares every other net's wire shapes before and after, and it
stops with an error if any of them changed or if violations remain. The error
names the held nets on the markers or on pins without access, so that they can
be added to the list. That is the DRT-1231 retry of ``flow/eco.tcl`` in this
form::

    eco_unroute $changed
    eco_route $changed

A second ``detailed_route`` in the same session stopped on the guides of the
nets released after the first one::

    [ERROR DRT-0218] Guide is not connected to design for net net16954

For that reason the procedure routes once, and any further round runs in a new
session.

With all 78,808 other nets held, the 12 nets took seconds per pass. Two
shorts on M2 remained after 8 iterations. Each lay between a new net and a held
wire beside a new buffer, one of them a clock leaf::

    violation type: Short
        srcs: net:_000791_ net:clknet_3_6__leaf_u_combine.u_weighted_key.keys_clk
        bbox = (68.5300, 151.4160) - (68.5670, 151.4340) on Layer M2

A new session routed the 12 nets with the two held nets named on the markers
(``net16954`` and the clock leaf) in one pass. It left no violation, and the
NETS section of a DEF written before and after is identical for all 78,806
other nets::

    eco_route: 14 nets routed (0 of them neighbours) in 2.8 min, 0 violations, 0 other nets changed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock router
     - Held nets, 12 nets
     - Held nets, 14 nets
   * - Nets routed
     - 12 (first pass not finished)
     - 12
     - 14
   * - Pin access
     - 3.9 min
     - under 1 min
     - 0.6 min
   * - Routing time
     - stopped at 22 min, in the first pass
     - about 4 min, 8 iterations
     - 2.8 min, 2 passes
   * - Peak memory
     - 32.0 GB
     - 10.0 GB
     - 8.6 GB
   * - Violations
     - 931 at 90% of the first pass
     - 2 after 8 iterations
     - 0
   * - Other nets whose wires changed
     - not measured
     - not measured
     - 0 of 78,806

Not checked
-----------

- The cause of the markers on untouched wiring was not found. A stock route
  with the pin access table cleared, which would test the lead above, needs
  about 25 minutes at 30 GB and was not run.
- Held nets are special nets without their non-default rules, so a new wire
  may come within single spacing of a clock root wire.
- The 14-net run used a version of ``eco_route`` that retried in the same
  session. The procedure in ``flow/eco_route.tcl`` routes once and differs
  from it only there, but it was not run again in that form.
- Release 1.2's ``flow/eco.tcl`` is left as it was and does not use the
  procedures. ECO 1 routes with them (*ECO 1: saturation flags on the routed
  block (release 1.3)*), where the held nets over new cells had to be routed
  as well. Timing, antennas and the sign-off check of this trace's buffer
  test were not run.
