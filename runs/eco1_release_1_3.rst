ECO 1: saturation flags on the routed block (release 1.3)
=========================================================

Release 1.3 adds six sticky saturation flags to ``STATUS[9:4]`` (*Semeru-SSM
specification*, section Saturation flags) as a functional ECO on release 1.2's
routed database, the one that ``make signoff`` rebuilds. The frozen RTL, bench,
model and flow scripts of release 1.2 are unchanged. The RTL, bench, model and
case changes are the patches in ``eco/``, which ``make eco-src`` applies to a
copy under ``build/eco1/src``, and ``make eco1`` builds the ECO from
``build/flow/final.odb``. All runs below used the flow's 13 threads.

The patch
---------

The patched copy was synthesized by the release's ``flow/synth.tcl``
(67,717 cells against 67,008). ``flow/eco1_cones.py`` compares the two
netlists register by register and takes the fan-in cone of every new register
and of every release register whose next state reads a new one, up to release
registers, ports, macros and gates that the release netlist already has::

    eco1_cones: 36 new registers, 6 changed registers, 705 cone cells, 449 source nets, 34 of them outputs of release gates

The six changed registers are ``s_axil_rdata[4]_reg`` to ``[9]_reg``. The 36
new flops are the six flags, six ``reg_clk`` clear levels, the per-result
combining registers, the detection registers of the two combine lanes, the
four weighted-key features and the eight Hq rows, and four bits of
``u_combine.round_control`` that release synthesis had removed as unread.

``flow/eco1.tcl`` then copies the cones into the database by register name,
puts one isolation buffer between each release net and the cone cells that
read it, sweeps the cells that no longer drive anything, and legalizes the
new cells beside their loads with every start cell locked::

    eco1: 42 registers, 449 source nets, 705 cone cells
    eco1: 1154 cells added, 29 cells removed
    eco1: 36 new flops stitched into the chains
    eco1: 4 flops moved between chains

The new flops take the leaf net of the nearest flop with the same clock source
(the same clock gate, or the port through buffers), so no tree cell is added.
Each is stitched behind the nearest flop of its clock in the shortest chain.
The six ``reg_clk`` flops can only join chain 0, whose ``reg_clk`` section
starts it, so four ``clk`` flops moved from chain 0 to the shortest chains,
and every chain now holds 831 flops.

Routing
-------

The changed nets were routed with every other net held as special wiring
(*Routing of an ECO's changed nets on the routed database*). The first run
routed only the nets whose pins changed and ended its first iteration with
4,057 markers, most of them shorts and end-of-line spacing on M2 at the new
cells' pins. The new cells stand where fill was, under M2 wires that passed
over it, and those held wires left their pins unreachable. Every held net with
an M1, V1 or M2 shape over a new cell is therefore routed with the changed
ones::

    eco1: 1080 held nets cross the new cells on M1 and M2
    eco_route: 2679 nets to route, 77239 held
    eco_route: 10 violations remain; held nets on the markers: _036967_ net15460
    eco_route: 2681 nets routed in 12.5 min, 0 violations, 0 other nets changed

The second attempt, a new session from the start database with the two nets
on the markers added, routed clean. No other net's wiring changed.

Timing and repair
-----------------

With the cone's synthesis buffers dropped and the cone reading the release
nets directly, an earlier run missed setup by 127.9 ps. The cone's high-fanout
control bits (``u_combine.round_control[0]``, 65 loads, 683 ps slew) then hung
on single flops. The cone keeps its buffers now, and the isolation buffers
leave each release net with one added input. The repair stage
(``flow/eco1_repair.tcl``) reads the extracted parasitics of the routed ECO at
SS, TT and FF::

    eco1 before: setup ss -4.5 ps
    eco1 before: hold ss -19.3 ps
    eco1 before: hold ff -17.6 ps
    eco1 before: worst setup through patched cells at ss 29.4

The new paths have 29.4 ps of setup. The -4.5 ps path is a release path
(``u_combine.u_weighted_key.product_half_reg`` to ``wkey_wdata[89]_reg``),
whose ``SDFHx1`` now also drives an isolation buffer. As in the release's own
repair, the cells on paths under 1.0 ps took a faster Vt where their outputs
keep 15 ps of hold, which changes no pin::

    eco1: release setup round 1, 94 of 112 cells on paths under 1.0 ps to a faster Vt
    eco1: 94 start cells swapped to a faster Vt

Hold was repaired by regular-Vt buffers ahead of every capturing pin under the
5 ps margin at some corner. A first version repaired only the paths that the
patch made or rewired, and left a release path at 2.5 ps at FF
(``u_in_stream.sampled_shifts[23]_reg`` to ``cfg_half0[31]_reg``, 5.0 ps in
release 1.2), because the new flops load leaves of the clock tree. Every
capturing pin under the margin is now buffered.

First sign-off run
------------------

The first complete ECO, with the repair above,
was signed off with ``make eco1-signoff SIGNOFF_ARGS="--record -j 13"`` and
failed on function::

    FAIL  structure    6 of 7 items passed
            fail undriven: 24 undriven nets and pins not listed under [[allow]] what = "undriven": eco1_078849.A, eco1_083414.A, ...
    FAIL  equiv        5 of 6 items passed
            fail registers: 32 of 13300 registers' next states differ from the synthesised netlist: carry_saturation_reg, ...
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 29 changes
            note: clock_tree: frozen.except allows 36 changes

The cone of every flag read the synchronized core reset through a chain of
synthesis buffers, and ``flow/eco1_cones.py`` had matched the first of them to
a release buffer by kind and input. The flow removes the synthesis buffers
before placement, so that buffer was not in the database, and the patch net
that it should have driven stayed without a driver. The run was stopped after
these checks. Buffers are no longer matched, a release gate that is missing
from the start database stops the ECO, and the ECO stops on any net with loads
and no driver before it routes.
