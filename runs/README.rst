Runs
====

Each run that decided something has a record beside this file. Slack is the
worst of the functional mode at the slow corner unless a row says otherwise,
and hold the worst over both modes at the fast corner. Figures taken before
extraction come from the router's estimate on global routes. Lane rows give
the worst register setup slack on extracted wires, because sign-off reads zero
at the entry lockup latches, which borrow.

========================  =====  ==============  ===============  ========  =======  =======  ========  =====  =========
Run                       Level  Lane views      Stage reached    WNS ps    TNS ns   Hold ps  Overflow  DRC    Area um2
========================  =====  ==============  ===============  ========  =======  =======  ========  =====  =========
`top_stub_route`_         top    placeholder     detailed route   -148.7    -12.67   +6.9     0         326    6,388.6
`top_first_route`_        top    lane            detailed route   -263.1    -3.57    +5.8     4 edges   32     5,255.6
`top_eco_shorts`_         top    lane            ECO, failed      -10.4     -0.03    +6.2     0         56     5,435.5
`top_channel_mouth`_      top    lane            detailed route   -33.6     -0.07    +7.4     0         0      5,313.5
`top_mouth_capacity`_     top    lane            finish, GDS      +50.2     0        +9.9     0         0      5,259.6
`top_capture_reset`_      top    lane            finish, GDS      +0.9      0        +10.3    0         0      5,513.7
`top_signoff`_            top    lane            sign-off, fail   -9.9      -0.06    +10.1    0         26     5,513.7
`top_signoff_open`_       top    lane            sign-off, open   +48.2     0        +9.9     0         0      5,511.4
`top_flat_ports`_         top    lane            ECO, flat time   +32.9     0        +10.0    0         0      5,526.2
`top_signoff_eco`_        top    lane            sign-off, open   +44.0     0        +9.9     0         0      5,526.2
`top_ir_centre`_          top    lane            sign-off, part   +16.0     0        +9.9     0         n/a    5,459.1
`clean_signoff_2`_        top    lane            sign-off, pass   +16.0     0        +9.9     0         0      5,459.1
`top_eco`_                top    lane            ECO, finish      +12.2     0        +8.3     0         0      5,564.2
`top_eco_signoff`_        top    lane            sign-off, fail   +10.7     0        +8.1     0         0      5,564.2
`clean_signoff_3`_        top    lane            sign-off, open   +10.4     0        +7.8      0         0      5,549.1
`top_eco_mend`_           top    lane            ECO, finish      +10.6     0        +8.6     0         0      5,565.2
`top_eco_mend`_           top    lane            sign-off, fail   +8.5      0        +8.1     0         0      5,565.2
`top_eco_start_nets`_     top    lane            ECO, finish      +13.6     0        +8.6     0         0      5,549.1
`top_eco_start_nets`_     top    lane            sign-off, pass   +8.6      0        +8.1     0         0      5,549.1
`top_eco_status_reset`_   top    lane            sign-off, pass   +9.5      0        +8.0     0         0      5,555.9
`top_eco_status_reset`_   top    lane            sign-off, pass   +14.9     0        +8.0     0         0      5,550.6
`top_eco_status_reset`_   top    lane            ECO, finish      +17.7     0        +8.5     0         0      5,550.6
`top_eco_status_reset`_   top    lane            sign-off, pass   +15.1     0        +8.0     0         0      5,550.6
`clean_signoff_4`_        top    lane            sign-off, pass   +15.1     0        +8.0     0         0      5,550.6
`clean_signoff_4`_        top    lane            sign-off, pass   +16.0     0        +9.9     0         0      5,459.1
`lane_first_route`_       lane   n/a             sign-off, fail   +44.1     0        +10.3    0         0      3,380.2
`lane_port_buffers`_      lane   n/a             sign-off, fail   +42.3     0        +10.5    0         0      3,431.8
`lane_signoff`_           lane   n/a             sign-off, pass   +43.8     0        +8.7     0         0      3,427.5
`clean_signoff_2`_        lane   n/a             sign-off, pass   +43.8     0        +8.7     0         0      3,427.5
`clean_signoff_3`_        lane   n/a             sign-off, pass   +41.8     0        +8.7     0         0      3,427.5
`top_eco_start_nets`_     lane   n/a             sign-off, pass   +43.8     0        +8.7     0         0      3,427.5
`top_eco_status_reset`_   lane   n/a             sign-off, pass   +43.8     0        +8.7     0         0      3,427.5
`clean_signoff_4`_        lane   n/a             sign-off, pass   +43.8     0        +8.7     0         0      3,427.5
========================  =====  ==============  ===============  ========  =======  =======  ========  =====  =========

.. _top_stub_route: top_stub_route.rst
.. _top_first_route: top_first_route.rst
.. _top_eco_shorts: top_eco_shorts.rst
.. _top_channel_mouth: top_channel_mouth.rst
.. _top_mouth_capacity: top_mouth_capacity.rst
.. _top_capture_reset: top_capture_reset.rst
.. _top_signoff: top_signoff.rst
.. _top_signoff_open: top_signoff_open.rst
.. _top_flat_ports: top_flat_ports.rst
.. _top_signoff_eco: top_signoff_eco.rst
.. _top_ir_centre: top_ir_centre.rst
.. _clean_signoff_2: clean_signoff_2.rst
.. _top_eco: top_eco.rst
.. _top_eco_signoff: top_eco_signoff.rst
.. _clean_signoff_3: clean_signoff_3.rst
.. _clean_signoff_4: clean_signoff_4.rst
.. _top_eco_mend: top_eco_mend.rst
.. _top_eco_start_nets: top_eco_start_nets.rst
.. _top_eco_status_reset: top_eco_status_reset.rst
.. _lane_first_route: lane_first_route.rst
.. _lane_port_buffers: lane_port_buffers.rst
.. _lane_signoff: lane_signoff.rst

``top_ir_centre`` is the top rebuilt with supply straps over the lanes'
centre lines (commit 8cab5ff), judged by partial runs of power, IR drop and
slack. ``clean_signoff_2`` is the release run from a clean checkout, whose
figures the README takes. Its lane row gives the worst register setup slack
from the release run's slow parasitics, read with the stand-alone
constraints of mode func.

``top_eco`` is release 1.1, the ECO of the routed 1.0 top, at the flow's own
extraction (its final layout, commit 35f1ca6), and ``top_eco_signoff`` the
sign-off command's runs on its layouts in the working build: the row gives
the whole run with ``--record`` on the final layout (commit 0090b89), whose
figures ``signoff.csv`` holds for ``pss_top_eco``, and which failed only on
a stale pending row. The area column of both rows is the command's cell
area.

``top_eco_mend`` is release 1.1 with the mend of the MBIST controller's
edges, the same ECO on the routed 1.0 top with the patched registers of
STATUS and the MBIST controller added (commit 703c2b8), at the flow's own
extraction. Its second row is the sign-off command's whole run on it with
``--record``, whose figures ``signoff.csv`` now holds for ``pss_top_eco``.

``top_eco_start_nets`` is the same ECO after its cones were made to read
start nets of the same function and its private cones were placed at their
registers (commit 86056dc), at the flow's own extraction, and the sign-off
command's whole runs on it with ``--record``, whose figures ``signoff.csv``
now holds for both levels. The lane's layout is that of ``lane_signoff``,
so its lane row repeats that run's register setup slack at the flow's
extraction.

``top_eco_status_reset`` is the same ECO with the patch's mend of the
status word across a core reset. Its rows are the sign-off command's whole
runs with ``--record`` on the first layout (commit 6187883) and the second
(commit a4b9338), then the final layout (commit 53a3caa) at the flow's own
extraction and the command's whole run on it, whose figures
``signoff.csv`` now holds for both levels. Its lane row, like the one
before, repeats ``lane_signoff``'s register setup slack, since the lane's
layout is unchanged.

``clean_signoff_3`` is the first run of release 1.1 from a clean checkout
(commit 3ef7f24): the lane passed, the ECO was open on electrical and on the
rerouted-nets goal. Its lane row takes the lane's worst register setup slack
from the flow's own extraction.

``clean_signoff_4`` is the release run of 1.1 from a clean checkout
(commit e42faa3), which signed off all three: its first top row is the ECO,
its second the 1.0 top, and its lane row, like those before, repeats
``lane_signoff``'s register setup slack, since the lane's layout is
unchanged.

Six records stand outside the table: ``drc_seeds.rst`` (the DRC deck and
the mutants on other draws), ``first_synthesis.rst`` (cell counts
of both levels and the decisions they set), ``ir_trial.rst`` (the top's
grid-only IR trial on the bump map), ``lane_new_bench.rst`` (the lane's
bench-driven checks on the extended bench), ``peak_power.rst`` (power on both
workloads at both levels) and ``clean_signoff_1.rst`` (the first build from a
clean checkout, which stopped at the lane's record check).
``signoff.csv`` holds the figures that
sign-off recorded for both levels. ``pss_top_layout.png`` is drawn by
``scripts/layout_picture.py`` from the GDS of the last top run in the table.
