Release 1.1: the link refusal record as an ECO of the routed top
=================================================================

Release 1.1 adds the LINKS register and new identifiers (interface
description, Link refusals) to the routed 1.0 top, with the lanes, ports and
outline unchanged. ``make top-eco`` runs it: the patch, synthesis of the
patched top, the register comparison, the ECO stage on the 1.0 finish
database, the route stage, the finish stage, the GDS and the scan chain
trace. The figures below come from the final layout, of commit 35f1ca6, at
the flow's own extraction, unless a paragraph names another layout. The
sign-off command's runs on the layouts are in ``runs/top_eco_signoff.rst``.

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

The new registers' cones hold 140 gates of the new netlist, which the ECO
stage creates with the new flops. The changed registers keep their cones:
each is patched in place as its old D XOR a delta, which synthesis makes
31 gates for all 19 (section "The changed registers patched in place"), so
no start cell is removed. The reset bypasses that the layout had rebuilt
are referred to by their synthesized nets; the APB one serves through one
new inverter, because the new netlist has its other polarity.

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
  The first pass found three scan enable copies over 250 ps with
  ``scan_en`` free (the worst 260.7 ps) and three nets over a limit, and
  added 13 buffers and resized 3 new cells; the second added one buffer,
  and the third changed nothing. The finish then fills the rows, joins every cell to the
  supplies and stops if any supply pin is left open.

Cells and nets
--------------

==============================================  ===========
Change against the 1.0 database                 Count
==============================================  ===========
Cells added                                     750
of which new flops                              49
of which cone gates of the new flops            138
of which patch gates (delta and XOR)            50
of which spares and their tie cells             192
of which beam ready input buffers               8
of which clock leaf buffers                     2
of which repair buffers                         311
Cells removed                                   0
Start cells resized                             0
Start cells moved                               0
Nets routed by the route stage                  1,170, then 36 and 2
Router violations left                          0
Nets new, removed or rerouted (sign-off count)  1,119
==============================================  ===========

The last row counts as the sign-off command's ``nets_rerouted`` does, from
the DEFs: 590 new nets, none removed, 179 nets whose pins changed and 350
nets whose pins are the same but whose wiring the router moved. The goal is
1,200. Most repair buffers lie on the long new wires from the refusal flops
in the east column to the live synchronizers in the APB corner and to the
window in the snapshot's channel.

Rerouted nets
-------------

The route stage holds every routed start net as special wiring and frees
nets in rounds. The first round frees only the nets within 0.05 um of an
added cell's M2 shapes, which a held wire would break the spacing of. A
round that finds pins shut in by held wires, or that leaves violations,
adds them to a free list, and the next round also frees the nets over
those pins and the nets over added cells within 5 um of those violations.
On the final layout the first route took five rounds:

.. code-block:: text

   eco_route: round 1
   eco_route: 39562 routed nets held as special wiring, with 0 blockages for their non-default spacing; 223 routed nets freed and 758 unrouted nets left to the router
   eco_route: 21 pins shut in and 0 violations on 0 nets added to build/pss_top_eco/route/free.txt
   ...
   eco_route: round 4
   eco_route: 64 router violations
   eco_route: round 5
   eco_route: 39364 routed nets held as special wiring, with 0 blockages for their non-default spacing; 421 routed nets freed and 758 unrouted nets left to the router
   eco_route: 0 router violations

Before this, the stage left to the router every start net whose M1 or M2
wiring lay over an added cell's pins or obstructions: on the layout of
commit abcab91 that was 1,034 nets, of which the router moved 634. Counted
from the DEFs as the command counts:

====================================================  ===========  ===========  ===========
Layout (commit)                                       abcab91      74c6abb      35f1ca6
====================================================  ===========  ===========  ===========
Changed registers                                     cone copied  patched      patched
Route stage                                           one pass     one pass     rounds
Start nets freed by the first route                   1,034        not read     421
New nets                                              742          590          590
Nets of the swept cones                               131          0            0
Nets whose pins changed                               396          178          179
Start nets with the same pins that the router moved   642          622          350
Nets new, removed or rerouted                         1,911        1,390        1,119
====================================================  ===========  ===========  ===========

The rounds alone, on the layout with the copied cones, took the count from
1,911 to 1,716. A trial that freed only the nets closer than M2's plain
spacing (0.018 um) in the first round, in place of 0.05 um, needed more
rounds and moved more nets (432, for a count of 1,198), so it is not in the
flow.

The finish stage's two route steps freed none and 2 nets, and every route
step ended with no violation. The new flops joined 41 places in the top's
scan chains of their clocks (the eight synchronizer pairs as pairs), each
after a start flop on the same clock leaf where one was near, so the top's
chains grew by 49 flops and no lockup latch was added.

Slack before and after
----------------------

From the flow's extraction at the start (the 1.0 finish database) and at the
end of the finish stage, worst slack over the paths named:

=====================================  =========  ============  ============  ===========  ===========
Paths                                  Corner     Setup before  Setup after   Hold before  Hold after
=====================================  =========  ============  ============  ===========  ===========
From ``beam*_ready``                   slow       +17.8         +12.2         +106.8       +59.3
From ``beam*_ready``                   fast       +235.3        +221.3        +47.3        +19.9
To ``u_apb.rdata_q*`` (APB read)       slow       +4,305.8      +4,226.1      +75.4        +81.2
To ``u_apb.rdata_q*`` (APB read)       fast       +4,610.3      +4,569.4      +33.2        +37.5
To ``u_apb.error_q``                   slow       +4,418.2      +4,342.0      +97.3        +106.1
To ``u_apb.error_q``                   fast       +4,672.7      +4,633.3      +45.4        +57.7
To ``u_tap.dr_shift*``                 slow       +19,549.2     +19,522.1     +48.1        +48.0
To ``u_tap.dr_shift*``                 fast       +19,750.9     +19,738.2     +22.3        +22.2
Whole design, func and shift           slow/fast  +17.8         +12.2         +10.1        +8.3
=====================================  =========  ============  ============  ===========  ===========

All figures are in ps. The layout has no slew, load or fanout violation at
the flow's extraction, and no router violation.

The beam ready paths lost 5.6 ps at the slow corner on the final layout,
against the 1.9 ps of the first layout and 5.0 ps of the layout of commit
e717397, where the worst of them was beam 4's (from
``beam4_ready`` to ``u_beam4.skid_data[69]``). The final layout's worst
path was not traced. It was read in detail on the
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
DEF of the last ECO layout (``top_eco_start_nets``), which places the
snapshot's new registers at the snapshot; this run's layout had them east of
it: the whole top, the east column with the link registers (x 690 to 773.5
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
