Release 1.1: the status word across a core reset
================================================

The layout of ``top_eco_start_nets`` carried a fault of the 1.1 patch: a
core reset that fell between the core edge that takes a snapshot and the end
of that handshake left STATUS reading ``0x0000_0004`` (enable set, no MBIST
run, no frame start) until the next handshake ended. This run mends the
patch and builds the ECO of the routed 1.0 top again. The first layout
(commit 6187883) and the second (commit a4b9338) passed sign-off, but flat
timing across the hierarchy found the first's clock skew over the target,
because of where one spare group lay, and the second's hold at the fast
corner short on a beam ready input. The figures below come from the final
layout (commit 53a3caa) unless a column names another.

Cause
-----

The core reset cleared the snapshot's frame start decision and MBIST sample
at once, while the APB side copies the status word only once it has seen the
request fall, and took bit 2 from its own shadow enable. When the core had
lowered the request before the reset, the APB side copied the cleared bits
beside bit 2 still set. The same reset could also change the word on the
``pclk`` edge that copied it, which the crossing entry for the word did not
allow for.

Fix
---

- The core's acknowledge synchronizer has no reset, so the core knows across
  its own reset whether the APB side may still copy the word.
- A core reset clears the status word only while the core sees the
  acknowledge low, and the frame count follows the counter only then.
- The enable of the snapshot is sampled into the status word on the edge
  that takes the snapshot, so bits 0 to 2 come from one sample.
- The first link window after a core reset counts as one in which a frame
  completed, so that its request clears a record that the reset left.

The status word now changes only while the core sees the acknowledge low,
or on the edge that takes the snapshot, a few ``clk`` cycles after the
acknowledge rose, and the APB side copies it at least one ``pclk`` period
after raising the acknowledge.

Test
----

``test=resets`` now ends with 57 core resets of 1 to 8 cycles, at 0 to 36
cycles after a frame's first beat and at 0 to 57 cycles after its last, with
``CTRL.enable`` set, two-row frames with ``P = 1`` and ``O = 0``, pixels
offered in every cycle and every link ready. Twelve STATUS reads follow each
release back to back. Every word must have bit 0 equal to bit 2 and not
bit 1, and after a first beat every word must be that of a frame start.

On the unpatched 1.1 RTL, seed 1 (the bench stops at 21 errors):

.. code-block:: text

   [90180] core reset of 3 cycles at first beat + 18: frame 1 after 40 cycles, STATUS 0x00010005 0x00000004 0x00000005
   ERROR at cycle 90180: 3 STATUS words after a core reset at first beat + 18 are not those of a snapshot that starts a frame
   stopping after 21 errors
   BENCH FAIL: 21 errors

With the mend, seeds 1, 2 and 3 pass, for example:

.. code-block:: text

   [90180] core reset of 3 cycles at first beat + 18: frame 1 after 40 cycles, STATUS 0x00020005 0x00000005 0x00010005
   [103707] core reset of 8 cycles at last beat + 30: frame 1 after 54 cycles, STATUS 0x00020005 0x00000000 0x00000005
   [108938] STATUS wrong after 0 of 57 core resets
   BENCH PASS

The first line shows the cut handshake's own word (``0x0002_0005``), the
second a reset that came before the core had seen the acknowledge, after
which the APB side copied the reset word 0. The first frame after the
release started 14 to 65 cycles after it in these runs.

The spare group
---------------

On the first layout the sign-off command passed (30 checks, +9.5 ps setup,
+8.0 ps hold, 1,193 nets rerouted), and so did every project check but one:

.. code-block:: text

   flat_timing: func at slow: clk arrives over 102.9 ps at 35059 registers, earliest u_lane7/u_horizontal.out_previous[163]$_DFF_P_/CLK, latest spare_snapshot_4/CLK
   flat_timing: MISS func at slow: clk skew 102.9 ps, over 100

The snapshot's spare group is placed at the mean place of the snapshot's and
the MBIST controller's cells, which lie 400 um apart (x 44 and 454 um on
average), so it sat at x 244 um with no clock leaf within 90 um. Its six
flops got a leaf buffer of their own (``eco_clkbuf_1``) fed from
``clknet_11_2__f_clk``, whose driver stands 167 um away. The wire took 50 ps
and the slow input edge another 52 ps in the buffer, so the spares arrived
at 568.6 ps (late) against 515.8 ps at the buffer's input. On the layout
before the mend the same spares were the latest registers too, at 90.4 ps of
skew.

``flow/eco/eco.tcl`` now puts a group whose mean place lies beyond a leaf's
reach (40 um) of every cell of its units at the cell nearest that place.
Only the snapshot's group moves, to x 156.6 um, where its flops join
``clkbuf_leaf_29_clk``, so no core clock leaf is added. At the flow's
extraction the latest core register of the top then arrives at 482.8 ps
(midway between early and late), against 533.8 ps for the spares on the
first layout's sign-off parasitics.

The beam ready hold
-------------------

On the second layout the sign-off command passed again (30 checks,
+14.9 ps setup, +8.0 ps hold, 1,104 nets rerouted), flat timing read
61.5 ps of skew at the slow corner and 58.7 ps at the fast one, and every
other project check passed, but:

.. code-block:: text

   flat_timing: func     fast          238.0          0.0       -2.6     58.7
   flat_timing: MISS func at fast: hold WNS -2.6 ps

The path runs from ``beam2_ready`` through its tap buffer and the refusal
gates to ``link_refused[2]``, whose hold the flow read at +12.6 ps. The flow
counts the input delay from the top's own mean clock arrival, flat timing
from the mean over both levels, which lies about 15 ps earlier at the fast
corner. The finish stage now puts a delay cell (HB1xp67) in front of each
refusal flop whose hold slack is under 20 ps where its setup slack is 45 ps
or more. Three of the four took one, and the flow reads +23.3 ps of hold on
the beam ready paths.

Cells, nets and slack
---------------------

==============================================  ===========  ===========  ===========  ===========
Change against the 1.0 database                 Start nets   First        Second       Final
==============================================  ===========  ===========  ===========  ===========
Registers new / changed                         50 / 61      51 / 79      51 / 79      51 / 79
Cells added                                     688          766          716          717
of which new flops                              50           51           51           51
of which cone gates                             112          122          122          122
of which patch gates (delta and XOR)            87           156          156          156
of which spares and their tie cells             192          192          192          192
of which beam ready input buffers               8            8            8            8
of which clock leaf buffers                     2            2            1            1
of which repair buffers                         237          235          186          184
of which beam ready hold delay cells            0            0            0            3
Cells removed (swept reset gates)               2            4            4            4
Start cells resized or moved                    0            0            0            0
Nets new, removed or rerouted (DEF count)       1,143        1,189        1,100        1,101
==============================================  ===========  ===========  ===========  ===========

The 18 further changed registers are the 16 bits of the frame count and the
two stages of the acknowledge synchronizer. On the final layout the nets are
557 new, 4 removed, 286 with changed pins and 258 whose wiring the router
moved. The route stage took four rounds, and the finish stage two repairing
passes: the first found 33.6 ps of setup missing on the extracted wires and
added 25 buffers (the three delay cells among them), the second 2. On the
first layout the finish stage had needed four passes and 75 buffers after a
first miss of 73.6 ps.

=========================  =====================  =====================
Path group (slow / fast)   1.0 top                Final
=========================  =====================  =====================
Beam ready setup           +17.8 / +235.3         +18.0 / +236.1
Beam ready hold            +106.8 / +47.3         +68.7 / +23.3
APB read setup             +4,305.8 / +4,610.3    +4,234.1 / +4,576.7
Whole top setup, func      +17.8                  +17.7
Whole top hold             +10.1 (fast)           +8.5 (fast)
=========================  =====================  =====================

The pictures (``scripts/eco_picture.py``) are drawn again from the final
layout: the whole top (``pss_top_eco_cells.png``), the east column
(``pss_top_eco_links.png``, x 690 to 773.5 um, y 100 to 180 um) and the
APB corner with the snapshot and its spare group (``pss_top_eco_apb.png``,
x 0 to 170 um, y 0 to 40 um).

.. image:: pss_top_eco_apb.png
   :alt: ECO cells in the APB corner, the snapshot and its spare group

Sign-off
--------

The sign-off command ran whole on each layout in the working build, with
``--record`` (about 1 h 30 min each at 12 to 14 cores), and the last run
wrote its figures to ``signoff.csv``. The lane's whole run (``--record``,
unchanged lane) passed before them in the same build. On the final layout:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  frozen       5 of 5 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  crossings    20 of 20 items passed, 1237 s
   PASS  slack        87 of 87 items passed, 2613 s
   PASS  ir           2 of 2 items passed, 4339 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pss_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============  ============  ============
Figure (command)               Start nets    First         Second        Final
=============================  ============  ============  ============  ============
Cells added / removed / moved  688 / 2 / 0   766 / 4 / 0   716 / 4 / 0   717 / 4 / 0
Nets rerouted (goal 1,200)     1,144         1,193         1,104         1,105
Setup slack                    +8.6 ps       +9.5 ps       +14.9 ps      +15.1 ps
Hold slack                     +8.1 ps       +8.0 ps       +8.0 ps       +8.0 ps
Power                          320.84 mW     320.85 mW     320.83 mW     320.83 mW
IR drop                        1.566% VDD    1.567% VDD    1.568% VDD    1.568% VDD
Cell area                      5,549.2 um2   5,555.9 um2   5,550.6 um2   5,550.6 um2
=============================  ============  ============  ============  ============

The mutants check caught 28 of 30 mutants and 20 of 20 control mutants on
every layout. The two survivors are the known ones that no port shows (the
design review's list): stage 2 of a live-bit synchronizer without its reset,
and the core reset synchronizer releasing one cycle early. The crossings
check passed with the new reason of the status word's entry.

The project's checks ran on each layout's final netlists and sign-off
parasitics:

==================================  ==============  ==============  ==============
Check                               First           Second          Final
==================================  ==============  ==============  ==============
Scan shift, 88 chains               pass            not run         pass
Reset X, 12 top and 4 lane outputs  pass            not run         pass
Block BIST, 80 macros               pass            not run         pass
Layout targets                      pass            pass            pass
Flat timing, setup (slow)           +27.8 ps        +34.4 ps        +33.9 ps
Flat timing, hold (fast)            +0.6 ps         -2.6 ps         +7.0 ps
Flat timing, skew (slow / fast)     102.9 / 94.3    61.5 / 58.7     61.5 / 58.7
Bad-input tests of the checks       pass            pass            pass
==================================  ==============  ==============  ==============
