Release 1.1: the link refusal record as an ECO of the routed top
=================================================================

Release 1.1 adds the LINKS register and new identifiers (interface
description, Link refusals) to the routed 1.0 top, with the lanes, ports and
outline unchanged. ``make top-eco`` runs it: the patch, synthesis of the
patched top, the register comparison, the ECO stage on the 1.0 finish
database, the finish stage, the GDS and the scan chain trace. The figures
below come from the layout at commit e9be834 (the flow's own extraction),
which the sign-off run of ``runs/top_eco_signoff.rst`` judged.

What was patched
----------------

``eco/pss_top_1_1.patch`` changes ``pss_pkg.sv`` (LINKS address, ID
0x5053_0110, IDCODE 0x2505_3001), ``pss_top.sv`` (a refusal register beside
each link register), ``pss_snapshot.sv`` (the window, the frame flag and the
record that travels with the status word) and ``pss_apb_regs.sv`` (LINKS, its
record copy and eight two-flop synchronizers for the live bits), and the
testbench. Synthesis of the patched top gives 6,179 registers against 1.0's
6,130. The comparison of every register's fan-in cone in both netlists found:

========================  =====  ==================================================
Registers                 Count  Names
========================  =====  ==================================================
Added                     49     ``link_refused[7:0]``, ``u_snapshot.links_window``,
                                 ``frame_ended``, ``status_links``,
                                 ``u_apb.links_record``, ``u_apb.g_live[*]`` stages
Changed cone              19     ``u_apb.rdata_q[15:0]``, ``u_apb.error_q``,
                                 ``u_tap.dr_shift[28]``, ``u_tap.dr_shift[29]``
Removed                   0
========================  =====  ==================================================

The 19 changed cones and the new registers' cones hold 362 gates of the new
netlist, which the ECO stage created with the new flops. The reset bypasses
that the layout had rebuilt are referred to by their synthesized nets; the
APB one serves through one new inverter, because the new netlist has its
other polarity.

Cells and nets
--------------

==============================================  ===========
Change against the 1.0 database                 Count
==============================================  ===========
Cells added                                     1,044
of which cone gates and new flops               about 400
of which spares and their tie cells             192
of which beam ready input buffers               8
of which repair and hold buffers                about 440
Cells removed (gates of the replaced cones)     131
Start cells resized                             0
Start cells moved                               0
Nets routed again                               4,166
Router violations left                          0
==============================================  ===========

The new flops joined 41 places in the top's scan chains of their clocks (the
eight synchronizer pairs as pairs), each after a start flop on the same
clock leaf where one was near, so the top's chains grew by 49 flops and no
lockup latch was added.

Slack before and after
----------------------

From the flow's extraction at the start (the 1.0 finish database) and at the
end of the finish stage, worst slack over the paths named:

=====================================  =========  ============  ============  ===========  ===========
Paths                                  Corner     Setup before  Setup after   Hold before  Hold after
=====================================  =========  ============  ============  ===========  ===========
From ``beam*_ready``                   slow       +17.8         +15.9         +106.8       +58.4
From ``beam*_ready``                   fast       +235.3        +234.1        +47.3        +17.4
To ``u_apb.rdata_q*`` (APB read)       slow       +4,305.8      +4,285.6      +75.4        +85.5
To ``u_apb.rdata_q*`` (APB read)       fast       +4,610.3      +4,608.2      +33.2        +38.3
To ``u_apb.error_q``                   slow       +4,418.2      +4,313.3      +97.3        +163.2
To ``u_tap.dr_shift*``                 fast       +19,750.9     +19,745.7     +22.3        +21.8
Whole design, func and shift           slow/fast  +17.8         +15.9         +10.1        +8.0
=====================================  =========  ============  ============  ===========  ===========

All figures are in ps. The beam ready paths lost 1.9 ps at the slow corner,
and the worst of them is still beam 4's (from ``beam4_ready`` to
``u_beam4.skid_data[69]``). Hold from the beam ready inputs fell from +106.8
to +58.4 ps at the slow corner, still far above the margin. The reports were
not read to see which endpoint now sets it.

The pictures mark the added cells in red and the spares in blue over the
start cells in grey, drawn by ``scripts/eco_picture.py`` from the finished
DEF: the whole top, and the east column with the link registers.

.. image:: pss_top_eco_cells.png
   :alt: ECO cells over the whole top

.. image:: pss_top_eco_links.png
   :alt: ECO cells in the east column beside the link registers

How the layout got there
------------------------

The first complete layouts failed on the ECO's own hazards, each found in
the reports and fixed at its cause:

- The router left 77 violations, all where new wires met old ones in the
  crowded rows of the south edge (x 480 to 490 um). Taking up only the two
  nets of each violation left 76. Routing every net with a pin within 3 um
  of a violation afresh (2,841 to 3,023 nets) cleared them in one round.
- The beam ready paths lost up to 66 ps. Each refusal gate loaded a copy of
  the ready input that the 1.0 layout drives from a weak delay cell
  (``HB3xp67``, ``HB2xp67``), and in the first run from the end nearest the
  port pin, up to 100 um from the link register: 11 to 13 fF more on those
  cells. Tapping the copy that feeds the link logic cut the loss to 1 to
  15 ps (beam 3 and beam 4 worst, a gate pin and a short wire on a weak
  cell). Each beam ready port now has a buffer of its own on the port net,
  at its pin, so the start's input buffers carry no new load.
- Hold missed by up to 384 ps on the new flops' scan inputs: a flop took the
  clock leaf of the nearest flop of its unit, whose leaf buffer could lie far
  away. New flops now take the leaf whose buffer is nearest, a scan
  predecessor on the same leaf, and a hold repair on the extracted wires of
  the finish stage mends what is left. The added clock loads took the last
  1 ps of hold from two start scan paths in ``u_apb`` (shadow registers); the
  same repair put a hold buffer in front of each.

Open
----

- The ECO's own goals are missed on two figures, which sign-off reports:
  1,044 cells added against 1,000, and 4,166 nets routed again against 1,200.
  The repairs added about 440 buffers, many of them against slack that only
  the placement estimate showed, and the rip-up around router violations
  routes thousands of untouched nets again. Both are listed as pending.
- The spares' inputs share one tie cell for each five spares.
