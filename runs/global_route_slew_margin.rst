Global route with a slew margin
===============================

Release 1.0 missed one slew pin at sign-off. The slow-net split at global
route had placed ``slew_split_18``, a ``BUFx2`` copy, 46 um from its driver
``state_wdata[2]_reg`` (an ``SDFHx1``), and the flop's net then read 301 ps in
the global-route estimate at SS and 321 ps once extracted, against the 320 ps
limit. The stage repaired slew only to the limit itself, so any net between
about 300 and 320 ps in the estimate could end over it after routing, where
the repair stage has only Vt swaps.

Both runs below rebuilt the flow from an empty build folder with ``make -f
flow/Makefile global_route THREADS=13 CPUS=0-12``. Release 1.0 ran synthesis to
the clock tree on 12 threads, so its placement and its split nets differ from
these. Slew figures are the global-route estimate at SS, setup at SS and hold
at FF.

Copies moved to their drivers
-----------------------------

The first attempt moved every slew-split copy whose input net was still over
250 ps next to that net's driver, and gave a ``BUFx2`` to ``BUFx4`` copy a
``BUFx4f``. Six copies moved, and none of their input nets stayed slow::

    slew copy slew_split_2 (AO21x1_ASAP7_75t_L, now AO21x1_ASAP7_75t_L): input net _060859_ slow, moved 118.6 um to its driver _114110_
    slew copy slew_split_16 (AND3x1_ASAP7_75t_L, now AND3x1_ASAP7_75t_L): input net _034098_ slow, moved 130.8 um to its driver _078253_
    slew copies moved: 6, input nets still slow: 0

Five of the six were logic gates of one drive (``AO21x1``, ``AND3x1``,
``NOR2x1``), not buffers, so the long wire moved onto the copy's output. The
clock gate enables behind the row gates of ``u_combine.g_transpose[5..7]``
read 279 to 303 ps. Over the whole block 23 pins stood over 280 ps and 88 over
250 ps, the worst ``place17236/A`` at 313.4 ps. This code was removed before
detailed routing.

Repair held under the limit
---------------------------

The stage now runs ``repair_design -slew_margin 12`` at the start of its last
repair, after the slow-net split, so that every net is held under 282 ps in
the estimate. That leaves the 7% seen between estimate and extraction on
release 1.0's slow pin. It buffered 13 nets, and setup and hold were then
repaired as before::

    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 23 buffers in 13 nets.
    global_route: 0 pins over 282 ps, 0 over 300 ps at SS

.. list-table::
   :header-rows: 1

   * - Global route (estimate)
     - Copies moved
     - Margin of 12%
   * - Pins over 300 ps at SS
     - 9
     - 0
   * - Pins over 280 ps at SS
     - 23
     - 0
   * - Worst setup at SS (ps)
     - -0.5
     - -0.5
   * - Worst hold at FF (ps)
     - +9.6
     - +9.5
   * - Overflow
     - 0
     - 0
