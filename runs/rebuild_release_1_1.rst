Rebuild of release 1.1
======================

Release 1.1 was signed off on a database that a clean checkout does not give
again. ``make signoff THREADS=13 CPUS=0-12`` on a clean clone of 529b0a1 with
an empty build folder synthesized the same netlist (67,008 cells), but its
layout differed from the release's from global routing on, and its sign-off
failed on ``record`` alone::

    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 11935, recorded as 12225 (within 244)

That run gave 77,957 placed cells and 3,101 hold buffers against the release's
80,632 and 4,239, setup at SS of +0.5 ps against +2.3 ps, and ``reg_clk``
26.1 ps ahead of ``clk``'s mean after the repair stage had swapped nine of its
chain buffers to SLVT.

Where two builds part
---------------------

The stage results of the release's build folder were compared with a build
from empty of the same scripts at the same thread count (13), on one machine.
Synthesis and scan insertion gave byte-equal results. The floorplan did not:
written as DEF, the two floorplans differ only in their pins, and 316 of the
408 pins sit at other places (126 of 128 ``m_axis_tdata`` pins, 123 of 128
``s_axis_tdata`` pins and most ``s_axil_*`` pins).

The cause was in the floorplan script. It spread the ports of each group over
their stretch of edge in the order of ``lsort -dictionary`` over the handles
that ``get_ports`` returns, and a handle's text is the port's memory address.
Every run of the stage therefore placed the stream and bus pins in another
order, and everything after the floorplan followed. Since commit 0f0d9d1 the
ports are sorted by name.

Two further faults let a rebuild differ without any sign:

- The Makefile took the thread count from the machine (the smaller of
  ``nproc`` and 8), and the stage hashes left it out, while the release had
  been built at 13. The placer, the tree builder and the routers give another
  layout at another thread count. ``THREADS`` now defaults to 13, and the
  hash of every OpenROAD stage holds the thread count, the tool's version and
  binary, the kit's libraries, LEFs and rules, and the list of cells kept out.
- The release record named no stage result, so a rebuild could not be
  compared with it stage by stage. ``make stage-checksums`` writes the sha256
  of each stage's result, ``make compare-checksums`` compares a build with a
  record of them and names every stage that differs (``compare-checksums-bad``
  shows it rejecting a wrong record, in CI), and each stage that runs appends
  its name, thread count and commit to ``stages_built.txt`` in the build
  folder. The checksums of release 1.1's folder are kept in
  ``runs/stage_checksums_release_1_1.txt``.

With the pins sorted, builds from empty on one machine at 13 threads gave
byte-equal results through the clock tree stage. Three builds (two of commit
0f0d9d1 and one of 57db761, whose inputs to those stages are equal) agree
through placement, and the two of 0f0d9d1 through the clock tree, before and
after its repair::

    synth.v cda26a87 cda26a87    floorplan.odb 1e85a6a7 1e85a6a7
    place.odb 0334cde7 0334cde7  cts.odb d6def7c5 d6def7c5

(first eight hex digits of the MD5 sum). The later stages are compared in
*Sign-off of release 1.2*. No stage of the tool was seen to differ between two
runs of the same input at one thread count.

Margins that the rebuild showed
-------------------------------

The rebuilt placement was used to find why the margins moved. Figures are the
clock tree stage's placement estimate before its timing repair, nominal
arrival (the middle of the early and late arrivals) unless stated.

``reg_clk``. The register clock reaches its registers through a chain of
delay buffers from its root, balanced at SS. The chain was built of
``BUFx4f``, whose delay at FF is 0.57 of that at SS, while ``clk``'s tree,
with its long wires and larger buffers, keeps 0.62. Balanced to the clk
registers that exchange data with it, 16 links came +1.4 ps at SS and
-17.5 ps at FF. Paths from ``reg_clk`` into ``clk`` (the sampled shifts and
lengths) then read -32.7 ps of hold at FF before repair, and paths from ``clk``
into ``reg_clk`` (the count registers into ``s_axil_rdata``) 30.2 ps at SS and
18.9 ps at FF. Both kinds are single register-to-register steps, so every
picosecond of offset between the clocks at a corner reaches their hold. The
repair stage mends hold that is left after routing by Vt swaps, and one of its
steps swaps the clock cells of a capturing branch to SLVT. For a path into
``reg_clk`` that branch is the whole chain, so in the rebuild of release 1.1
nine such swaps, each accepted for a few tenths of a picosecond of summed
shortfall under its 5 ps margin, moved every ``reg_clk`` register, to 26.1 ps
ahead of ``clk``'s mean. That run's repair log was not kept, so which of its
paths into ``reg_clk`` were short is not known here.

The chain is now made of ``BUFx12f`` links, which scale like the tree (0.61):
on the same placement 16 links of each kind came -21.7 and -17.2 ps from
``clk``'s mean at SS and FF with ``BUFx12f``, against +12.5 and -12.6 ps with
``BUFx4f``. The chain aims at the middle of the two corners against the
registers that exchange data with ``reg_clk``, and the repair stage leaves
alone every clock cell that clocks more than 64 registers.

Setup. The worst paths before repair launched from ungated register leaves
(``clkbuf_leaf_*_clk_regs``), which the builder's tree brings 7 to 14 ps above
the mean, into gated groups that the leaf balancing had raised to the target
from below and left up to 8 ps short of it: ``col_data`` into the PE products
(-68.6 ps, launch +10.7 ps, capture -4.9 ps from the mean at SS) and
``pow_req`` into the prefix unit's 2^-x argument (-86.0 ps, +7.3 and
-4.9 ps). After balancing, a group that captures paths more than 20 ps short
now gets one more delay buffer when all the paths it launches have twice that
delay and 10 ps more to spare, and it is not later than the target.

Hold buffers. Before repair, 3,385 endpoints were within 15 ps of hold at FF.
Scan inputs were 1,679 of them, and the skew between the two flops of a step
was under 5 ps for most. A step inside one leaf group has about 20 ps to spare
(clock to QN about 35 ps at FF, against 8 ps of uncertainty and 4 ps of hold
time). A step between leaf groups does not: below the point where the two
clock paths part, each carries 5% of derate that the reconvergence credit does
not return, about 20 ps at FF where they part above a clock gate. The chains,
stitched by location and then grouped by leaf, passed between leaf groups in
the order they first reached them, so most such steps joined unrelated
branches. The leaf groups of each chain now follow the clock tree, and on the
same tree the scan inputs within 10 ps of hold (worst corner) fell from 1,247
to 236, and those below zero from 475 to 25. Ordering the flops inside a leaf
by arrival alone had not changed the count (1,728 against 1,679 endpoints).

Inputs from ports were 320 of the endpoints, 256 of them ``s_axis_tdata``
into ``u_in_stream.skid_data``, each needing about 30 ps at FF and 54 ps at
SS. Their budget counts from the mean arrival with no minimum delay, and both
clock paths carry 5% of derate: ``s_axis_tdata[56]`` at FF had its reference
at 226.5 ps and its register at 256.2 ps (late arrival), 8 ps of uncertainty
and 4.9 ps of hold time against 12 ps of input buffer. Aiming the groups of
such registers 10 ps early in the leaf balancing did not change the count on
this placement (320 endpoints, about 900 buffers' worth of shortfall), because
the rounding of whole delay buffers left most of those groups where they were.
