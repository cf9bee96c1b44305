Release 1.1: the link refusal record as an ECO of the routed top
=================================================================

Release 1.1 adds the LINKS register and new identifiers (interface
description, Link refusals) to the routed 1.0 top, with the lanes, ports and
outline unchanged. ``make top-eco`` runs it: the patch, synthesis of the
patched top, the register comparison, the ECO stage on the 1.0 finish
database, the route stage, the finish stage, the GDS and the scan chain
trace. The figures below come from the layout of commit e717397 (the flow's
own extraction) unless a paragraph names the first layout, of commit
e9be834, which ``runs/top_eco_signoff.rst`` judged.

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

How the ECO is laid out
-----------------------

- Placement: each refusal flop is put beside its link register, each beam
  ready input is read through a buffer of its own at its pin, and the other
  new cells settle between their anchors as springs would, moved off the
  lanes. A new flop that this leaves 150 um or more from every leaf of its
  clock is put among its unit's registers of that clock: the 24 new ``pclk``
  flops of the APB (the synchronizers and the record copy), whose tree lies
  only in the APB's corner.
- Clock: each new clock pin takes the nearest leaf that holds fewer than the
  tree's 24 sinks and whose buffer lies within 40 um; the pins left over get
  a leaf buffer of their own, of the nearest leaf's master and fed from that
  leaf's parent. Two were added: ``eco_clkbuf_0`` for 22 ``pclk`` flops in
  the APB corner and ``eco_clkbuf_1`` for the six spare flops of the
  snapshot group.
- Repairs: every start cell and every start net whose pins are unchanged is
  held. Slew, load and fanout are repaired on the placement's estimate;
  setup too, on the paths that end at new and changed registers only, with
  a margin of 50 ps, since the estimate reads those paths better than the
  routed wires do; hold with the flow's margin.
- Routing: the route stage writes a scratch design in which every routed
  net is held as special wiring, but for the nets within 0.05 um of an added
  cell's M2 shapes. The router routes the new and changed nets there, in
  rounds. A round that finds pins shut in by held wires, or that leaves
  violations, adds them to a free list, and the next round leaves to the
  router the nets over those pins and the nets over the added cells within
  5 um of those violations. The router may move only those, and their wiring
  is then spliced into the patched design (``scripts/eco_route.py``).
- Finish: the routed design is timed on extracted wires. Each pass repairs
  slew, load and fanout with the flow's margin on the nets that touch added
  cells or miss a limit, and setup and hold on any path that misses, every
  start cell held; a pass that changed something routes the changed nets
  again in the same way, and the last of three passes may change nothing.
  The first pass added 12 buffers and resized 2 new cells; the second
  changed nothing. The finish then fills the rows, joins every cell to the
  supplies and stops if any supply pin is left open.

Cells and nets
--------------

==============================================  ===========
Change against the 1.0 database                 Count
==============================================  ===========
Cells added                                     882
of which cone gates and new flops               387
of which spares and their tie cells             192
of which beam ready input buffers               8
of which clock leaf buffers                     2
of which repair buffers                         293
Cells removed (gates of the replaced cones)     131
Start cells resized                             0
Start cells moved                               0
Nets routed by the route stage                  2,122, then 61
Router violations left                          0
Nets new, removed or rerouted (sign-off count)  1,889
==============================================  ===========

The last row counts as the sign-off command's ``nets_rerouted`` does, from
the DEFs: 722 new nets, 131 nets of the swept cones, 387 nets whose
pins changed and 649 nets whose pins are the same but whose wiring the
router moved. The goal is 1,200, which the first three kinds alone exceed.

Rerouted nets
-------------

The route stage used to leave to the router every net whose M1 or M2 wiring
lay over an added cell's pins or obstructions: 1,034 start nets, of which it
moved 634, and held wholesale the start nets shut 115 pins in. It now frees
them in rounds, as above. On the layout of this change the first route took
five rounds. The first three each named 21 shut pins, as many as the router
names in one round, and the fourth the last 4. The fourth round then left
136 violations against held wires, and the fifth routed clean:

.. code-block:: text

   eco_route: round 5
   eco_route: 38876 routed nets held as special wiring, with 0 blockages for their non-default spacing; 561 routed nets freed and 1124 unrouted nets left to the router
   eco_route: 0 router violations

Counted from the DEFs in the way of the sign-off command's count, against
the 1.0 finish DEF:

====================================================  ===========  ==========
Nets of the finished ECO                              Before       After
====================================================  ===========  ==========
Start nets freed by the first route                   1,034        561
New nets                                              742          741
Nets of the swept cones                               131          131
Nets whose pins changed                               396          395
Start nets with the same pins that the router moved   642          449
Nets new, removed or rerouted                         1,911        1,716
====================================================  ===========  ==========

The "before" column is the layout of commit abcab91, rebuilt in the same
folder, and counts 22 more than the sign-off run's 1,889 on the layout of
commit e717397. Of the 561 freed nets, 203 lie near the added cells' M2
shapes and the router moved 170 of them, 168 lie over shut pins (143
moved) and 190 over added cells near violations (122 moved). The goal of
1,200 is still missed: the new nets, the swept cones and the nets whose
pins changed come to 1,267 before the router moves anything.

The finish stage's two route steps freed 19 nets (in two rounds) and none,
and every route step ended with no violation. The finished DEF reads no router
violation, antenna fault or wiring fault by the router's own check, and its
start cells are neither moved nor resized. The finish closes at the flow's
extraction with setup +13.8 ps and hold +8.1 ps in the last pass, and every
one of the 408 scan enable copies reads 248.1 ps or less with ``scan_en``
free. The sign-off command has not been run on this layout.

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
From ``beam*_ready``                   slow       +17.8         +12.8         +106.8       +61.6
From ``beam*_ready``                   fast       +235.3        +199.7        +47.3        +21.0
To ``u_apb.rdata_q*`` (APB read)       slow       +4,305.8      +4,276.2      +75.4        +69.5
To ``u_apb.rdata_q*`` (APB read)       fast       +4,610.3      +4,592.3      +33.2        +30.3
To ``u_apb.error_q``                   slow       +4,418.2      +4,298.7      +97.3        +109.7
To ``u_tap.dr_shift*``                 fast       +19,750.9     +19,745.6     +22.3        +22.0
Whole design, func and shift           slow/fast  +17.8         +12.8         +10.1        +8.3
=====================================  =========  ============  ============  ===========  ===========

All figures are in ps. The layout has no slew, load or fanout violation at
the flow's extraction, and no router violation.

The beam ready paths lost 5.0 ps at the slow corner, against the 1.9 ps of
the first layout, and the worst of them is still beam 4's (from
``beam4_ready`` to ``u_beam4.skid_data[69]``). It was read in detail on the
layout of commit fa37acf, the same but for the finish stage's repairs,
where it had lost 6.1 ps. Its data path is 1.2 ps slower, from the tap
buffer's pin on the port net. The rest is the clock:
the input delay counts from the register nearest the mean clock arrival,
which came 7.5 ps later, and the capturing register's clock 2.7 ps later.
Over all core clock registers the mean arrival rose 3.9 ps (480.9 to
484.8 ps). The wires of the trunk nets on that path are where they were, but
their load grew (``clkbuf_8_6_0_clk`` from 5.6 to 7.4 fF, ``clkbuf_9_8_0_clk``
from 9.7 to 12.9 fF), most likely by new or moved wires beside them: held
as special wiring, the trunks lose their double spacing to the router. A
trial that kept that spacing by blockages left 4,515 router violations and
is not in the flow. The loss is open (README, Open items).

The pictures mark the added cells in red and the spares in blue over the
start cells in grey, drawn by ``scripts/eco_picture.py`` from the finished
DEF: the whole top, the east column with the link registers (x 690 to 773.5
um, y 100 to 180 um), and the APB corner with the new ``pclk`` flops and
their leaf (x 0 to 120 um, y 0 to 40 um).

.. image:: pss_top_eco_cells.png
   :alt: ECO cells over the whole top

.. image:: pss_top_eco_links.png
   :alt: ECO cells in the east column beside the link registers

.. image:: pss_top_eco_apb.png
   :alt: ECO cells in the APB corner

How the layout got there
------------------------

The first layout (commit e9be834) closed timing at the flow's extraction but
failed the sign-off command's electrical and clock checks
(``runs/top_eco_signoff.rst``), and missed the ECO's own goals with 1,044
cells added and 7,252 nets changed by the command's count. Each cause was
found in the reports and fixed there:

- The 24 new ``pclk`` flops had settled halfway to the link column, 400 um
  from the APB corner where all of ``pclk``'s leaves lie, and all took the
  nearest leaf, which then drove 48 pins at 1.1 ns of slew. They are now
  placed among the APB's registers, and every new clock pin takes a leaf
  with room or a new leaf buffer. Placing the snapshot's new core clock
  flops the same way, among the snapshot's registers in the west, made the
  refusal record's paths from the link column 700 um long and missed setup
  by up to 463 ps in a trial; they stay where their anchors put them.
- The setup repair on the placement's estimate added 313 buffers while its
  worst end was a start path from a beam ready port, which reads 90 ps worse
  there than on extracted wires. It now sees only the ends of new and
  changed registers. Without a margin, the routed crossing from the refusal
  registers to the live synchronizers missed its 909 ps bound by 113 ps in a
  trial, and a repair on the routed wires could only resize; a margin of
  150 ps took 333 buffers; 50 ps, with the finish stage's repair of what is
  left, takes 294 repair cells in all.
- The router of an incremental session rips up every untouched net near a
  violation, and taking up all nets within 3 um of each violation cleared
  them at the price of thousands of nets. The route stage now holds every
  routed net as special wiring. Held wholesale, they shut 118 new pins in;
  freeing the nets whose M1 or M2 wires lay within 0.05 um of a new cell's
  pins or obstructions left them all reachable, but the router then moved
  634 of those 1,034 nets. Freeing only the nets over the pins that the
  router finds shut in, and near the violations that are left, moves 449
  (section "Rerouted nets"). Clock nets are freed over a shut pin only once
  it is named twice, since a moved clock wire moves the arrival at every
  register behind it.
- The scan enable copies that the new flops joined missed their slew limit
  only on extracted wires. The finish stage now repairs slew, load and
  fanout there too; its first pass met five such misses and mended them.
  On the layout of commit fa37acf, whose finish repaired only what the
  flow's extraction saw over the limit, the sign-off command's extraction
  read two start flops' scan enable at 0.2511 and 0.2509 ns against 0.25
  (``runs/top_eco_signoff.rst``); the repair with the flow's margin mends
  such nets.
- The spliced DEF carries no supply connection rules, and on that layout
  the finish stage's fillers were joined to no supply (3,621,408 supply
  pins on no net, by the command's grid check and by the finish stage's
  own count on that database). The loaded database now gets the top grid's
  rules, and the finish stage stops if a supply pin is open.

The changed registers patched in place
--------------------------------------

From commit 86061ba the ECO no longer copies the 19 changed registers'
cones (225 gates, whose 131 old gates were then swept). Each changed
register is patched as D = old D XOR delta, where old D is the net on its
D pin in the routed 1.0 database and delta = f_new XOR f_old over the same
leaves (registers by name, ports, lane pins, constants).
``scripts/eco_patch.py`` writes old D XOR new D of the 19 registers over
their 225 leaves as one module (``build/pss_top_eco/delta/eco_delta.v``),
``synthesize_logic`` (``tools/tools.mk``: gatesyn by flags, the slow
LVT and SLVT libraries, the top's cells not to use, ``--same-polarity``,
goal area) makes it 32 cells, of which one buffer is left out, and the
script checks on 2^18 random patterns (seed 2) that old D XOR delta equals
the new cone on every changed register, stopping if not or if a delta is
never 1. A delta gate with one cell swapped made it stop on the register
that the gate serves.

========================  ==============  ===============================
Registers                 Delta gates     Patterns where delta is 1
========================  ==============  ===============================
``u_apb.error_q``         9               14 of 262,144
``u_apb.rdata_q[k]``      11 each, 12     4 to 18 of 262,144
                          for bit 4
``u_tap.dr_shift[28]``,   4 (shared)      1,012 of 262,144
``[29]``
All 19, shared gates      31, and 19 XOR
once                      gates
========================  ==============  ===============================

The APB deltas share the LINKS decode (the address, ``apb_enable``, and the
reset bypass's leaves ``test_mode``, ``presetn`` and
``u_rst_apb.stage2``), and each read data bit adds one NOR gate on its
record or live bit. On 65,536 random patterns the D nets of the 19
registers in the 1.0 finish netlist (``build/pss_top/finish/pss_top.v``)
have the functions of the 1.0 synthesized cones over the same leaves, as
the patch assumes (a check made by hand for this record, not in the flow).

The edits refer to the old D net as ``dnet:REG`` and list each patch gate
``beside`` the registers that it serves; ``flow/eco/eco.tcl`` places it at
their mean centre, and the sweep finds nothing (``swept.txt`` is empty).
The added registers' cones are copied as before (140 gates). With the
patch gates at their registers, the eight ``links_record`` flops settled
at x 152 um, 80 um from the nearest ``pclk`` leaf, and took a ``pclk``
leaf buffer of their own beside the core clock net
``clknet_11_2__f_clk``, which the route stage moved: its delay to
``clkbuf_leaf_29_clk`` rose by 36 ps, a start scan path
(``u_snapshot.dy[12]`` to ``u_snapshot.dy[29]/SI``) missed hold by
0.5 ps at the finish, whose hold repair inserted 1,784 buffers, and the
finish stopped on 43 nets that a repair of its last pass had unwired
(RCX-0577). Commit 74c6abb makes a flop that is then beyond a leaf's
40 um reach follow its unit's far flops of its clock, which puts the
``links_record`` flops in the APB corner as before.

The layout of commit 74c6abb (``make top-eco-layout THREADS=8`` and
``make top-eco THREADS=8``, the flow's extraction; the command's figures
from ``signoff run signoff/pss_top_eco.toml --only frozen,goals``):

==============================================  ===========  ===========
Change against the 1.0 database                 abcab91      74c6abb
==============================================  ===========  ===========
Cells added                                     902          750
of which new flops                              49           49
of which copied cone gates (added and changed   357          138
registers', after the repairs' rebuilds)
of which patch gates (delta and XOR)            0            50
of which spares and their ties                  192          192
of which beam ready taps, clock leaf buffers    10           10
of which repair buffers                         294          311
Cells removed                                   131          0
Cells resized, moved                            0, 0         0, 0
Nets to route after the ECO stage               1,115        749
Nets routed by the route stage                  2,149        1,749
Finish passes                                   15, 2, 0     17, 1, 0
                                                cells        cells
Nets rerouted (the command's count)             1,911        1,390
of which new                                    742          590
of which removed                                131          0
of which pins changed                           396          178
of which wiring moved                           642          622
==============================================  ===========  ===========

The command's count of 1,390 still misses the goal of 1,200; the same
count on the abcab91 layout, made from the two DEFs as the command makes
it, is 1,911 (1,889 on the layout of commit 3ef7f24). The frozen check
passes 5 of 5 with no removal named under except (99 clock-tree
changes); the 131 gate and buffer names of the swept cones are gone from
the list.

The finish stage's first pass read setup +8.4 ps, hold +1.1 ps, one limit
violation and three scan enable copies over 250 ps (worst 266.5 ps),
added 13 buffers and resized 4 new cells; the second read setup +12.2 ps,
hold +7.3 ps, no limit violation and the worst enable copy at 246.1 ps,
and added one buffer; the third changed nothing. Slack at the end, in ps:

=====================================  =========  =========  =====
Paths                                  Corner     Setup      Hold
=====================================  =========  =========  =====
From ``beam*_ready``                   slow       +12.2      +59.0
From ``beam*_ready``                   fast       +222.5     +19.9
To ``u_apb.rdata_q*`` (APB read)       slow       +4,238.8   +81.2
To ``u_apb.error_q``                   slow       +4,353.9   +96.3
To ``u_tap.dr_shift*``                 fast       +19,738.9  +20.7
Whole design, func and shift           slow/fast  +12.2      +7.3
=====================================  =========  =========  =====

The beam ready paths read 1.6 ps less than on the abcab91 layout (+13.8
ps); they still read only their tap buffers (E3), and the loss was not
traced.

Most of the 311 repair buffers lie on the long new wires: the eight
refusal flops in the east column drive the live synchronizers in the APB
corner and the window in the snapshot's channel (79 buffers), the
synchronizers' and the record's synchronous reset gates settle between
their flops and the new reset net that reaches every new flop (the live
synchronizers' second stages read their first through a gate at x 240 um,
three buffers each), and the record's and window's gates lie between the
snapshot's channel and the APB corner. A trial that put each gate that
drives only a new flop's D beside that flop took the ECO stage's repair
from 311 to 137 cells, but its setup repair on the placement's estimate
only resized, the routed wires then missed setup by 188 ps and 112 ps in
the finish's first two passes, and the second route left five router
violations, so it is not in the flow.
