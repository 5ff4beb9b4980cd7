Clock tree rebuilt from the data flow
=====================================

The routed block of the first full pass had a clock tree that reached its
registers 365 to 489 ps after the ``clk`` port at SS and spread 123 ps, with
extracted parasitics. The spread fed the hold repair, which put 11,134 hold
buffers into the block, and the 5% OCV acted on the whole latency. This run
rebuilds the tree stage (``flow/cts.tcl``) and reorders the scan chains after
it (``flow/scan_reorder.tcl``). It was judged at the tree, with placement
estimates at SS, before the flow went on to routing. Figures through an SRAM
rest on its typical-only view and are estimates.

Cause
-----

The tree of the first pass was read back from its database (placement
estimates, SS) and traced from the port to the sinks.

- The port's BUFx2 driver carried about 100 um of wire to the tree builder's
  root buffer, so the first buffer saw the edge 120 ps after the port.
- The builder treats clock gates like macros. It put the 188 gates and the nine
  SRAMs on one macro tree with an average sink wire of 261 um and three or four
  levels of about 45 ps each, and hung the 1,733 ungated flops behind a chain of
  delay buffers that matched that tree::

      [INFO CTS-0011]  Clock net "clk" for macros has 197 sinks.
      [INFO CTS-0011]  Clock net "clk_regs" for registers has 1733 sinks.
      [INFO CTS-0101]  Average sink wire length 261.18 um

- The gates' clock pins arrived between 339 and 447 ps, and the trees behind
  them added 70 to 144 ps, so the registers arrived between 452 and 521 ps
  (mean 478.9 ps) even after 152 balancing buffers. The SRAM clock pins,
  scattered over the macro tree, arrived between 410 and 527 ps.
- The scan chains were stitched by location before the tree existed. A chain
  therefore passed from one leaf's flops to another's at almost every step,
  and every pass to a later leaf needed hold buffers. Of the 11,134 hold
  buffers of the routed block, 9,289 sat on scan shift paths
  (``scripts/count_hold_buffers.tcl`` on the first pass's final database).

Fix
---

The stage now builds the tree in these steps, each a plain query of the
database:

1. The SRAM clock pins are disconnected before the build.
2. Every clock gate is moved to the centroid of its registers, and a gate
   whose registers span more than 60 um is split in two along its longer side,
   recursively, with each half keeping the gate's enable and test enable
   (32 splits, from 188 gates to 220). The enables are then repaired, since a
   split gate's enable reaches two places.
3. The builder runs as before, on BUFx4f, BUFx6f and BUFx12f.
4. A BUFx16f root buffer is placed at each clock pin.
5. Each SRAM clock pin gets a BUFx6f of its own at the pin, fed by a chain of
   BUFx4f spread along an L from the root buffer to the pin (10 links, which
   at about 28 ps a link leaves it early).
6. Every leaf group, the registers behind one leaf driver, is compared with
   the 90th percentile of the groups' mean arrivals. An early group gets as
   many BUFx4f ahead of its driver as its shortfall needs at about 20 ps each.
   SRAM pins aim 10 ps earlier, which eases the hold of their inputs.
7. ``reg_clk`` gets a chain of BUFx4f on a 5 um pitch beside its root buffer,
   grown until its registers' mean is within 18 ps below ``clk``'s, so that
   routing, which makes wires slower, moves it towards ``clk``.
8. The scan chains are reordered inside each chain so that the flops of one
   leaf follow each other. The chain lengths, ends and the lockup latch stay.

Tried and dropped
-----------------

The trials ran on placed databases of the first pass or of this flow, with
placement estimates at SS.

- Lifting late leaf groups one level up the tree, onto their driver's input
  net, loaded those nets so much that the latest registers went from 422 ps to
  550 ps with 47 groups lifted, and to 782 ps with 530.
- Choosing each SRAM's feeding net by estimated arrival alone picked nets 94 to
  248 um away.
- Feeding each SRAM from the nearest tree net that leaves it early put the
  north row's SRAMs on the builder's delay chain. The added wire slowed every
  register behind it, and the SRAMs spread from 387.7 to 439.0 ps. Moving a
  late SRAM's feed one level up made the latest register 453.6 ps.
- One BUFx12f beside the root for all nine SRAMs drove a net of several
  hundred microns unbuffered, and the SRAMs arrived between 397.6 and
  525.7 ps.
- Balancing every group to the median within 8 ps took 690 buffers and 629
  lifts, and ended with a 412 ps spread.

The reordered chains were tried on the balanced tree before the stage was run:
the hold misses at FF on the flops' scan inputs fell from 2,550 endpoints
(-31,050 ps in all) to 338 (-4,393 ps).

Results
-------

The flow ran from scan insertion to global route with these scripts (six
threads on cores 0 to 5). The builder's own tree now spreads the registers over
336.3 to 420.4 ps, and the steps after it give::

    arrival clk      13173 pins   336.3 to  420.4 ps  mean  367.6  spread  84.1
    SRAM clock pins on chains of 10 links
    leaf groups 1400, target 404.7 ps
    leaf groups balanced with 2711 delay buffers
    arrival sram         9 pins   388.9 to  404.1 ps  mean  397.5  spread  15.2
    arrival clk      13182 pins   388.9 to  432.0 ps  mean  407.6  spread  43.1
    reg_clk delayed by 16 buffers
    scan chains reordered by clock leaf: 10466 scan inputs moved, 14 buffers removed

.. list-table:: Placement estimates at SS unless stated
   :header-rows: 1

   * - Figure
     - First full pass (*Clock gate balancing and repair at global route*)
     - This run
   * - ``clk`` arrival at registers and SRAMs after the tree (ps)
     - 409.8 to 527.1 (117.3)
     - 388.9 to 432.0 (43.1)
   * - SRAM clock pins (ps)
     - 409.8 to 527.1
     - 388.9 to 404.1
   * - ``reg_clk`` mean against ``clk``'s, SS and FF (ps)
     - +8.5 at SS
     - +4.4 at SS, -19.3 at FF
   * - Setup after the tree and its repair (ps)
     - -20.5, TNS -320
     - -1.6, TNS -14.4
   * - Setup at global route (ps)
     - -22.5, TNS -100
     - -1.7, TNS -8.9
   * - Hold at FF at global route (ps)
     - +4.4 (5 ps margin, SS and FF loaded)
     - +9.4 (10 ps margin, SS, TT and FF loaded)
   * - Hold buffers after global route, all / on scan shift paths
     - 11,134 / 9,289 (counted on the routed database)
     - 3,855 / 1,840
   * - Cells after global route, SLVT share
     - 84,137 routed, 6.6%
     - 79,668, 5.7%
   * - Global-route overflow
     - 0
     - 0

The clock buffers add to the cell count: 2,711 balancing buffers, 90 in the
SRAM chains and 16 on ``reg_clk``, against 152 and 22 before. The hold buffers
of this run break down by the class of path they serve as follows
(``scripts/count_hold_buffers.tcl``; a chain that starts or ends at a port
counts as a port path).

.. list-table::
   :header-rows: 1

   * - Class
     - First full pass, routed
     - This run, after the tree
     - This run, after global route
   * - SRAM inputs
     - 61
     - 117
     - 117
   * - Scan shift paths
     - 9,289
     - 1,114
     - 1,840
   * - ``clk`` to ``reg_clk``
     - 4
     - 2
     - 2
   * - Port paths
     - 424
     - 400
     - 582
   * - Other
     - 1,356
     - 929
     - 1,314
   * - All
     - 11,134
     - 2,562
     - 3,855

The worst setup path at global route is a prefix-unit register,
``pow_req_lo[12]_reg`` to ``u_prefix.g_lane[2].argument[20]_reg``, at -1.7 ps.
The PE product registers, whose capture branch was 64 ps ahead of the launch in
the first pass, come next, at -1.3 ps (``u_pe_array.g_row[3].g_col[1]``),
against -22.5 ps before. The misses add up to -8.9 ps, none beyond 1.7 ps.
