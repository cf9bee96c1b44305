Release 1.1: the ECO on start nets of the same function
=======================================================

The mended ECO of ``top_eco_mend`` failed sign-off on one slew pin and on the
ECO's goal of 1,200 rerouted nets (1,360). This run keeps the same RTL patch
and changed registers and changes how the ECO builds, places and routes the
new logic. The figures below come from the layout of commit 86056dc.

Causes
------

The slew miss was at ``eco_delta_32/A1``, a patch gate that read a held start
net 240 um from its driver. The flow's timer read 0.19 ns at that pin and the
command's 0.30 ns, on the command's own parasitics, so the flow reads long
single wires well below the command. The top's own flow limits every wire to
160 um (``max_wire_length``), and the ECO's repairs did not.

Most rerouted nets came from cells that the ECO did not need:

- 173 cone gates were copies of logic that the 1.0 top already holds, for
  example the splitter's idle condition in the snapshot's new request term,
  and the 1.1 netlist's buffers were copied with them.
- The snapshot's new registers (``links_window``, ``status_links``,
  ``frame_ended``, ``status_go``) and their gates settled 330 um east of the
  snapshot, halfway to the link column. The request term crossed that
  distance twice, took repair buffers, and missed setup by 10.5 ps on the
  extracted wires, so one finish pass added 102 buffers.
- Each refusal's gates were drawn toward the root of the core reset, which
  their leaves reached only through the 1.0 top's inverter pairs.

Fixes
-----

- ``scripts/eco_patch.py`` reads a start net of the same function in place of
  a cone's gate, and leaves out the 1.1 netlist's buffers. Functions are
  taken from the routed 1.0 netlist, every routed net of the function is
  listed, and each must agree with the new net on the wide random check.
  Cones that a beam ready input reaches are still copied, because the start
  nets there carry the top's worst setup paths.
- ``flow/eco/eco.tcl`` connects each such reference to the nearest of the
  listed nets. It places the snapshot's new registers at the snapshot's state
  register, and every gate that serves one placed register alone beside that
  register (59 gates).
- The ECO and finish repairs limit wires to 160 um. The finish stage sizes
  before it buffers, repairs setup to a margin of 12 ps, counts pin swaps as
  changes, keeps the start cells locked through its repairs, and stops if
  its last pass leaves a miss.
- ``scripts/eco_route.py`` frees the held signal wires within 1 um of a route
  violation, on every layer, once the violation has been listed twice, and
  1 um wider each round after.

Layouts on the way
------------------

Four intermediate layouts decided these fixes:

- Reusing the start nets that a beam ready input reaches put the refusal
  flops 99 ps short of setup on the extracted wires.
- Reusing reset nets from their synthesized root took the core reset across
  the die to each link (206 ps short on the estimate).
- With start nets judged by their synthesized function, the whole sign-off
  run on the layout of commit cf89f35 failed equivalence and four gate-level
  runs, and ``frozen`` on three start cells that the finish repairs had
  shifted by one site:

  .. code-block:: text

     FAIL  equiv        5 of 6 items passed, 251 s
           fail registers: 3 of 6180 registers' next states differ from the synthesised netlist: link_refused[0], link_refused[4], link_refused[5]
     FAIL  frozen       4 of 5 items passed, 317 s
           fail placement: 3 changes: hold82975 (was 484.704 24.57 MX, is 484.65 24.57 MX), ...
     FAIL  gatesim      20 of 24 items passed, 367 s
           fail final/test=links: ... ERROR at cycle 3521: LINKS bit 8 is 0 during a stall of links 00000001, expected 1 from the refusals of beam0

  The 1.0 layout's rebuffering keeps a synthesized net's name but not always
  its function: ``_08265_`` had the reset's function in synthesis and reads
  inverted in the routed top, behind an odd number of inserted inverters.
  That run was stopped after its placement and grid checks.
- With the routed functions, a short between two new nets on M6 stayed for
  twelve route rounds in the second finish pass, because only wires on the
  pin layers near new cells were freed. Freeing all layers within 5 um a
  round then freed 655 nets at once and gave 1,446 rerouted nets, so the
  reach is 1 um a round.

Cells, nets and slack
---------------------

==============================================  ===========  ===========
Change against the 1.0 database                 Mend run     This run
==============================================  ===========  ===========
Cells added                                     852          688
of which new flops                              50           50
of which cone gates                             174          112
of which patch gates (delta and XOR)            87           87
of which spares and their tie cells             192          192
of which beam ready input buffers               8            8
of which clock leaf buffers                     4            2
of which repair buffers                         337          237
Cells removed (swept reset gates)               2            2
Start cells resized or moved                    0            0
Nets new, removed or rerouted (DEF count)       1,358        1,143
==============================================  ===========  ===========

The nets are 528 new, 2 removed, 231 with changed pins and 384 whose wiring
the router moved. The route stage routed 973 nets, and the three repairing
finish passes 95, 142 and 222. The third pass followed a setup miss of
15.5 ps that appeared once the second pass's reroute had freed 90 held nets.

=========================  ================  ================
Path group (slow / fast)   Before            After
=========================  ================  ================
Beam ready setup           +17.8 / +235.3    +13.6 / +236.8
Beam ready hold            +106.8 / +47.3    +55.2 / +14.6
APB read setup             +4,305.8 / +4,610.3  +4,231.5 / +4,574.6
Whole top setup, func      +17.8             +13.6
Whole top hold             +10.1 (fast)      +8.6 (fast)
=========================  ================  ================

The pictures (``scripts/eco_picture.py``) mark the added cells in red and the
spares in blue, over the whole top (``pss_top_eco_cells.png``), in the east
column (``pss_top_eco_links.png``, x 690 to 773.5 um, y 100 to 180 um) and in
the APB corner with the snapshot (``pss_top_eco_apb.png``, x 0 to 120 um, y 0
to 40 um), where the snapshot's new registers now lie.

.. image:: pss_top_eco_apb.png
   :alt: ECO cells in the APB corner and the snapshot

Sign-off
--------

The sign-off command ran whole on this layout in the working build
(``signoff run signoff/pss_top_eco.toml --record -j 12``, 1 h 15 min), and
wrote its figures to ``signoff.csv``. The lane's whole run followed in the
same build.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 201 s
   PASS  frozen       5 of 5 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  lvs          7 of 7 items passed, 2013 s
   PASS  electrical   37 of 37 items passed, 2833 s
   PASS  slack        87 of 87 items passed, 2834 s
   PASS  power        5 of 5 items passed, 2949 s
   PASS  ir           2 of 2 items passed, 4262 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pss_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   SIGNOFF PASS pss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command counts 688 cells added, 2 removed, none moved and 1,144 nets
rerouted (goals 1,000, 150, 0 and 1,200). Its slack is +8.6 ps setup and
+8.1 ps hold, power 320.84 mW, and IR drop 1.566% on VDD.

The project's checks on the final netlists passed: scan shift through all
88 chains (top chains of 375 to 417 flip-flops), the four-state reset check,
the block BIST through the TAP with the planted fault, the layout targets
(summed IR drop 2.105% at peak and 2.632% at 1.25 times peak, top hold
buffers 5.50%, SLVT 7.96%), every check's bad-input test, and flat timing
across the hierarchy:

.. code-block:: text

   flat_timing: mode     corner    setup WNS    setup TNS   hold WNS     skew
   flat_timing: func     slow           24.8          0.0       25.6     90.4
   flat_timing: func     fast          238.2          0.0        0.5     84.9
   flat_timing: PASS, 8 sessions

Flat timing leaves 0.5 ps of hold at the fast corner, against 9.9 ps at
release 1.0 and 1.1 ps on the mend run's layout, and the skew through the
hierarchy grew to 90.4 ps against the limit of 100 ps. ``make handoff``
then wrote the hand-off views from this layout and the parasitics of these
runs, and its tests passed (28 of 28). The top's DRC deck was not drawn with
other seeds on this layout, and no release run from a clean checkout was
made.
