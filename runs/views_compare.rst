Hand-off views against the block
================================

The views were built and compared with ``make -j4 views-compare`` on the
current flow's routed database, finished by hand without the repair stage (see
*Routing of the rebuilt tree and repair on the routed database*). That database
is not the product of ``make signoff``, and the views are not a release. The
Liberty views come from a session each at SS and FF, with the extracted SPEF,
and without the ports' driving cells and loads. Figures through an SRAM rest on
its typical-only view and are estimates.

The first ``-j4`` run stopped at once::

    Error: views.tcl, 194 unknown view ff_min

With the corner's Liberty not yet built, make preferred the general rule for
``semeru_ssm_ff_min.lib`` over the rule that waits for the corner's session,
and ran a session for a view that does not exist. The corner views now have a
static pattern rule in ``flow/views.mk``, and the run passed.

Every port arc of the views is within 1.9 ps of the block's own timing at the
same corner, against a tolerance of 5 ps::

    corner  ports           check  arcs  worst ps  at
    ss      m_axis outputs  setup  276   +1.53     m_axis_tvalid rise      ok
    ss      s_axil outputs  setup  82    +1.23     s_axil_rdata[11] rise   ok
    ss      scan_out        setup  32    +1.80     scan_out[11] rise       ok
    ff      m_axis outputs  hold   276   -1.19     m_axis_tvalid rise      ok
    ff      scan_out        setup  32    +1.66     scan_out[11] rise       ok
    compare_views timing: PASS, differences: 0

The inputs agree within 0.01 ps. The outputs differ by up to 1.8 ps, since the
model tables the clock-to-output arc by load while the block times the 5 fF
load directly. The LEF matches the DEF on all 410 pins, with the signal pins
on M4 along the west edge and on M5 along the inner and south edges, the VDD
and VSS straps as pins on M8 and M9, and obstructions on M1 to M7 only::

    compare_views layout: PASS, differences: 0

Not run: the GDS and netlist copies (they need ``make gds`` and a finish by
``make``), the SDC views, and the comparison at TT, for which no view is
written.
