Release 1.1: the sign-off command on the ECO
============================================

The command ran whole on three layouts of the ECO, all in the working build:
the first layout (commit e9be834), stopped before its end, the second
(commit fa37acf) and the final one (commit 0090b89, the layout of commit
35f1ca6), both with ``--record``. Parts of it ran on the layouts between.
The final layout comes first below.

Final layout
------------

The final layout patches the changed registers in place and routes in
rounds (``runs/top_eco.rst``). ``signoff run signoff/pss_top_eco.toml
--record -j 12`` ran on it from 23:11, beside a run of the lane's
configuration (``-j 3``), which gave SIGNOFF PASS with 29 checks passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 475 s
   PASS  frozen       5 of 5 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  electrical   37 of 37 items passed, 5156 s
   PASS  slack        87 of 87 items passed, 5159 s
   PASS  drc          3 of 3 items passed, 5453 s
   PASS  ir           2 of 2 items passed, 7926 s
   PASS  routing      6 of 6 items passed, 8651 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row pss_top_eco:goals:nets_rerouted: remove the row
   figures: ... cell_area_um2=5564.2 wire_length_um=9.0788e+05 power_mw=320.84 period_ns=0.909 setup_slack_ns=0.010678 hold_slack_ns=0.008109 ...
   SIGNOFF FAIL pss_top_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Beside the frozen figures (750 cells added, none removed, moved or resized,
1,119 nets rerouted), the run read:

==========================  ====================================
Figure                      Final layout
==========================  ====================================
Setup slack, worst          +10.7 ps
Hold slack, worst           +8.1 ps
Worst slew                  0.2294 ns (``max_cap57117/A``, SS)
Power, MBIST workload       320.84 mW
Static IR drop              1.566% VDD, 1.484% VSS
Cell area, wire length      5,564.2 um2, 907,884 um
Nets rerouted               1,119 (goal at most 1,200)
==========================  ====================================

Every check but goals passed, and every goal passed too (nets rerouted
1,119 of 1,200, cells added 750 of 1,000, removed 0, moved 0). The goals
check failed only on the pending row of the rerouted nets, which the
command read at the run's start and which the same commit then removed,
since the DEF count (``runs/top_eco.rst``) already gave 1,119. The run is
therefore no SIGNOFF PASS. ``signoff run signoff/pss_top_eco.toml --only
bench,placement,frozen,goals`` with the pending list empty then read:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 201 s
   PASS  placement    4 of 4 items passed, 285 s
   PASS  frozen       5 of 5 items passed, 447 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PARTIAL pss_top_eco (not signed off): 4 passed; not run: ...

A whole run with the empty pending list, such as the release run, must
still show SIGNOFF PASS.

The mutants that survived the draw (18, 21 and 109) are those of the
earlier runs, which the design review record lists. ``runs/signoff.csv``
now holds this run's figures of ``pss_top_eco``.

The project checks that read only the final netlists then passed
(``make check-scan-shift check-reset-x check-mbist-netlist test-sim-mbist
CHECK_LEVEL=eco``): scan shift through 88 chains, reset X on the RTL and
both netlists (12 top and 4 lane outputs known), the block BIST through
the TAP, which read IDCODE 0x2505_3001, passed 80 macros and found only the
planted cell, and the 6 bad-input tests of the BIST simulation. The checks
that read both levels' sign-off reports (flat timing and the layout targets
with the summed drop) were not run in this build. ``make handoff`` then
wrote every view of the final layout from this run's parasitics and
checked it, and its 28 bad-input tests passed:

.. code-block:: text

   handoff_lef: PASS build/handoff/pss_top.lef
   handoff_model: PASS pss_top shift slow: model less netlist slack, input setup 268 ports, largest -0.18 ps (rst_n), ...
   handoff_model: PASS 15 Liberty files give the outline of their abstract within 0.01 um2
   handoff_sdc: PASS pss_top func slow: setup WNS 10.547 / 10.547 ps, hold WNS 25.570 / 25.570 ps, 29262 endpoints and 2872 port paths within 0.0002 ps
   handoff_sdc: PASS pss_top func fast: setup WNS 218.689 / 218.689 ps, hold WNS 8.128 / 8.128 ps, 29262 endpoints and 2872 port paths within 0.0002 ps
   handoff_scan: PASS 88 chains: 72 through the lanes (407 to 408 flops), 16 in the top (375 to 399 flops), ...
   handoff_tap: PASS 7 rows of a 4-bit instruction register agree with the document, ...

Scan enable fix
---------------

The first release run from a clean checkout (``runs/clean_signoff_3.rst``)
rebuilt the final layout of commit e717397 exactly and failed electrical on
the same two pins. The flow's timer was then read on that layout at
``u_mbist.record_q[83]/SE``:

=====================================================  ==============
Reading                                                Slew, worst
=====================================================  ==============
Flow, own extraction, ``scan_en`` under case analysis  117 ps
Flow, the command's parasitics, under case analysis    113 ps
Flow, own extraction, ``scan_en`` free                 265 ps
The command's electrical check                         251 ps
=====================================================  ==============

Both of the flow's modes hold ``scan_en`` by case analysis (0 in func, 1 in
shift). Under it every buffer of the enable tree reads no slew at its
output, and each load sees only the ramp of its own wire, so no slew
repair of any stage has seen the enable tree. Commit f344a47 reads every
enable copy's slew at the start with ``scan_en`` free (404 copies, the
worst 265.0 ps), joins each new flop to the nearest copy that reads 200 ps
or less and has taken at most four new flops (28 of 49 flops went to a
copy other than the nearest, none further than 4.5 um), and fails the
finish stage if any copy that new flops joined reads over 250 ps with
``scan_en`` free.

The rebuilt layout, in the working build from the 1.0 top of the clean
run:

=========================  =====================  =====================
Figure                     Layout of e717397      Layout of f344a47
=========================  =====================  =====================
Cells added                882                    898
Cells removed              131                    131
Cells moved, resized       0, 0                   0, 0
Setup, flow's extraction   +12.8 ps               +13.8 ps
Hold, flow's extraction    +8.3 ps                +8.1 ps
Worst joined enable copy   265 ps (scan_en free)  146.8 ps
=========================  =====================  =====================

``signoff run signoff/pss_top_eco.toml --only
electrical,frozen,slack,clocks,goals,structure -j 10`` on it gave structure
(7 of 7), frozen (5 of 5, the same 131 removals and 99 clock-tree changes
under except) and slack (87 of 87) as passed. Electrical still failed, on
another pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_mbist.bist_clear$_SDFF_PP0_/SE 0.2565 ns (at most 0.25)

Its scan enable net has the same pins in all three layouts (1.0, e717397
and f344a47) and no new flop joined it, so the finish stage's check, which
reads only the copies that new flops joined, did not read it. A copy
upstream of it in the enable tree may have taken new flops, or its wire was
routed again beside new cells; neither was traced. The check must read
every enable copy below a joined one, and the join must leave room there
too. Electrical stays open in ``signoff/pending``; clocks and goals had not
reported when this record was written.

The enable tree was then read on the 1.0 top and on that layout, copy by
copy, with ``scan_en`` free. The copy that drives ``u_mbist.bist_clear``
alone (``net63001``, a single load at the end of a long wire) read
257.6 ps on the 1.0 top and 275.2 ps on the ECO: its wire was routed again
beside new cells and came 4.6 um longer, and the copy above it took new
loads. Four copies read over 250 ps on the ECO's layout, and three of them
already did on the 1.0 top, which the command passes at up to 0.25 ns. The
flow's extraction reads these copies 3 to 6% above the command's.

Commit abcab91 reads every copy in each finish pass with ``scan_en`` free,
frees each one over 250 ps for the slew repair, runs that repair with
``scan_en`` free, and fails the finish stage if any copy reads over 250 ps
at the end. The first pass buffered the four copies (15 buffers, one new
cell resized), and every one of the 409 copies then read 233.6 ps or less.

=========================  =====================  =====================
Figure                     Layout of f344a47      Layout of abcab91
=========================  =====================  =====================
Cells added                898                    902
Cells removed              131                    131
Cells moved, resized       0, 0                   0, 0
Setup, flow's extraction   +13.8 ps               +13.8 ps
Hold, flow's extraction    +8.1 ps                +8.1 ps
Worst enable copy (flow)   275.2 ps               233.6 ps
=========================  =====================  =====================

``signoff run signoff/pss_top_eco.toml --only
electrical,slack,structure,frozen,goals -j 6`` on it:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 124 s
   PASS  frozen       5 of 5 items passed, 461 s
   FAIL  electrical   37 of 38 items passed, 3540 s
           fail pending/*: nothing fails under the pending row pss_top_eco:electrical: remove the row
   PASS  slack        87 of 87 items passed, 3542 s
           fail nets_rerouted: 1911 (at most 1200)
   figures: period_ns=0.909 setup_slack_ns=0.009256 hold_slack_ns=0.007542

Every slew, load and fanout item passed in every mode and corner, the
worst slew being 0.2288 ns (``max_cap57117/A``, slow corner), so the
electrical row left ``signoff/pending``. The goal on rerouted nets read
1,911 (1,889 before) and stays open. The goals check also reported the
bench and area figures as not measured, since the run left those checks
out.

Second layout, whole run
------------------------

``signoff run signoff/pss_top_eco.toml -j 12 --record`` ran on the layout of
commit fa37acf (``runs/top_eco.rst``) from 03:20 to 05:21, 2 h 1 min, beside
other work. The verdict line:

.. code-block:: text

   SIGNOFF FAIL pss_top_eco (not signed off): 26 passed; failed: grid, ir, electrical; open: goals; not applicable: antenna, rebuilt, faults, record

============  ==========  ====================================================
Check         Result      Note
============  ==========  ====================================================
lock, design  pass
bench         pass        17 of 17
coverage      pass        at the bars
mutants       pass        at the bars, default draw
equiv, rtl    pass        6 of 6 each
gatesim       pass        24 of 24
frozen        pass        5 of 5: 131 removals and 99 clock-tree changes
                          allowed by except
placement     pass        4 of 4
drc           pass        3 of 3, on the run's draw of windows
lvs           pass        7 of 7
grid          fail        6 of 7: 3,621,408 supply pins on no net
parasitics    pass
electrical    fail        33 of 37: two scan enable pins at 0.2511 and
                          0.2509 ns against 0.25 ns
slack         pass        87 of 87, every mode and corner: setup +9.9 ps,
                          hold +7.8 ps
clocks        pass        44 of 44
crossings     pass        20 of 20
power         pass        5 of 5: 320.84 mW (MBIST workload)
ir            error       589 new cells' supply pins on no net
routing       pass        6 of 6
levels        pass        the lane's whole run
goals         open        8 of 9: nets rerouted 1,886 against 1,200 (pending)
record        n/a         20 figures written to ``runs/signoff.csv``
============  ==========  ====================================================

The clock checks that failed on the first layout pass: no leaf drives more
than 24 pins, and clock slew meets 60 ps at TT on every pin. The three
failures had two causes, both fixed in the flow since:

- The route stage splices its result into a DEF, and a DEF carries no
  supply connection rules. The finish stage's ``global_connect`` therefore
  joined none of the new fillers and cells to a supply: grid found
  3,621,408 supply pins on no net, and ir could not count the current of
  589 new cells. The finish stage's own count on that database, written
  since, gives the same 3,621,408. Commit fda7e0b gives the loaded database
  the top grid's rules and makes the finish stage stop on any open supply
  pin.
- Two start flops' scan enable, on a copy that new flops had joined, read
  0.2511 and 0.2509 ns at the command's extraction, where the flow's
  extraction read them within 0.25 ns and its finish repaired only what
  was over the limit. Commits 55aef4d to e717397 repair slew, load and
  fanout with the flow's margin in every finish pass.

Final layout, parts of the run
------------------------------

On the final layout (commit e717397), built in a fresh clone of the same
commit with the lane and the 1.0 top built there from an empty folder,
``--only`` runs gave:

============  ==========  ====================================================
Check         Result      Note
============  ==========  ====================================================
structure     pass        7 of 7
frozen        pass        5 of 5
grid          pass        7 of 7: every supply pin on its net
power         pass        5 of 5: 320.8 mW on the MBIST workload
ir            pass        2 of 2: VDD 1.567%, VSS 1.485% (at most 1.8%)
slack         pass        87 of 87: setup +10.4 ps (func, SS), hold
                          +7.8 ps (FF)
electrical    fail        33 of 37: the same two scan enable pins, 0.2511
                          and 0.2509 ns
clocks        pass        44 of 44
goals         fail        nets rerouted 1,889 against 1,200 (pending); the
                          figures of checks left out by ``--only`` were
                          missing, as in any partial run
============  ==========  ====================================================

The commands were ``--only structure,grid,electrical,clocks,slack,frozen,goals``
(``-j 4``) and ``--only power,ir`` (``-j 8``), each into its own ``--out``.
The grid and IR failures are gone. The scan enable pins are not: the net
that drives them (``net57183``, 18 loads, one of them a new flop) is driven
by a repair buffer of the 1.0 top (``max_cap57183``, ``BUFx2``), which the
ECO holds, and the finish stage's slew repair leaves a net with a held
driver as it is. The flow's extraction reads the pin under its margin, so
nothing flagged it. The new flops must join scan enable copies with slew to
spare; that is open, and stands in ``signoff/pending``. The IR drop and
power are those of 1.0 within 0.01 points (1.565% and 1.483%, 320.7 mW).

``make handoff HANDOFF_TOP_SIGNOFF=eco-final-part`` then wrote every view
of the final layout from that partial run's parasitics, in the same clone,
and checked it: every view's check passed (excerpt below), and the 28
bad-input tests of those checks passed.

.. code-block:: text

   handoff_lef: PASS build/handoff/pss_top.lef
   handoff_model: PASS pss_top shift typical: model less netlist slack, input setup 268 ports, largest -0.74 ps (rst_n), ...
   handoff_model: PASS 15 Liberty files give the outline of their abstract within 0.01 um2
   handoff_sdc: PASS pss_top func slow: setup WNS 10.258 / 10.258 ps, hold WNS 25.703 / 25.703 ps, 29261 endpoints and 2872 port paths within 0.0001 ps
   handoff_sdc: PASS pss_top func fast: setup WNS 208.891 / 208.892 ps, hold WNS 7.833 / 7.833 ps, 29261 endpoints and 2872 port paths within 0.0020 ps
   handoff_scan: PASS 88 chains: 72 through the lanes (407 to 408 flops), 16 in the top (375 to 399 flops), ...
   handoff_tap: PASS 7 rows of a 4-bit instruction register agree with the document, ...

First layout, stopped run
-------------------------

``signoff run signoff/pss_top_eco.toml -j 12 --record`` ran whole on the
ECO's layout of commit e9be834 (``runs/top_eco.rst``), in the working build,
where the lane and the 1.0 top were those of the release 1.0 run. It started
at 22:19 and had not ended 2 h 33 min later, beside other work, when the
session's time for landing came: the routing, levels, goals and record checks
had not reported, and the run was stopped. So it has no verdict line, and
``runs/signoff.csv`` has no row of the ECO yet. Of the 30 checks that
reported, 24 passed and 6 failed.

Checks so far (the figure after each is the number of items that passed):

============  ==========  ====================================================
Check         Result      Note
============  ==========  ====================================================
lock, design  pass        the patched copy's design file
size          pass
structure     pass        7 of 7; the spares' tied inputs and open outputs
                          pass
equiv, rtl    pass        the final netlist equals the resynthesized patched
                          netlist and the patched RTL
crossings     pass        20 of 20, with the live-bit synchronizers
frozen        pass        5 of 5: 131 removals and 97 clock-tree additions
                          allowed by except
placement     pass
grid, macros  pass
parasitics    pass
slack         pass        87 of 87, every mode and corner
corners, sdc  pass
constrained   pass
exceptions    pass
power         pass        5 of 5
lvs           pass        7 of 7
ir            pass        2 of 2
drc           pass        3 of 3, on the run's draw of windows
electrical    fail        13 of 37: clock and scan enable slew, leaf fanout
clocks        fail        40 of 44: clock slew at the new flops, TT
bench         fail        16 of 17: the ``resets`` case, see below
coverage      error       could not run on a failing bench
mutants       error       could not run on a failing bench
gatesim       fail        22 of 24: the same ``resets`` case
============  ==========  ====================================================


Bench, coverage, mutants and gate simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's copy of the patched bench had a ``resets`` case that expected the
live bits of LINKS two ``pclk`` edges too early after an APB reset, as the
interface description then said:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 1 errors, after: ERROR at cycle 19762: LINKS bit 9 is 0 on pclk edge 3
   after an APB reset, expected 1 from the refusals of beam1

The APB domain leaves reset two edges after ``presetn`` rises, and the live
synchronizers are held with it. The interface description now says that the
live bits return in a read whose setup phase ends on the third edge after
``apb_ready`` rises, and the bench checks that (commit 69a45dd). The same
case failed in the gate simulation of both netlists, and coverage and
mutants could not run on a failing bench. With the corrected bench,
``--only lock,design,bench,coverage,mutants`` passed in CI (bench 17 of 17,
coverage and mutants at their bars).

Electrical
~~~~~~~~~~

.. code-block:: text

   fail slew/func/SS: 68 pins over; worst u_apb.g_live[3].u_live_sync.stage1$_SDFF_PP0_/CLK 1.098 ns (at most 0.25)
   fail fanout/func/SS: 7 pins over; worst clkbuf_leaf_18_pclk/Y 48 (at most 24), clkbuf_leaf_144_clk/Y 28 (at most 24)

The ECO put each new flop on the clock leaf whose buffer was nearest, with no
bound on the leaf's load: 24 new ``pclk`` flops went onto one leaf, which
then drove 48 pins, and its clock slew reached 1.1 ns. The flow's own finish
report showed the same violations (``finish_checks.txt``), and it was not
read before the run. Slack still passed in every mode and corner, but the
electrical limits did not. The scan enable copies that the new flops joined
also missed their slew limit on real wires.

A first fix was tried in a scratch build: each leaf takes at most the tree's
cluster size (24) within 30 um of its buffer, a copy of the nearest leaf
buffer starts a new leaf where none has room, and the finish stage repairs
slew and load on the extracted wires as it repairs hold. With the copies
placed at the new flops, their parent nets missed slew (655 ps); placed
beside the model buffer, most were then out of reach of the next flop, and
the ECO made 54 new leaves for 97 new clock pins. Neither is in the flow.
The next attempt groups the new flops of a unit onto a few new leaves placed
among them and fed from a trunk net near them.

Goals
~~~~~

The goals check did not report. By the flow's own count the ECO added 1,044
cells against the goal of 1,000 (about 440 of them repair and hold buffers
of the new logic, many against slack that only the placement estimate
showed) and routed 4,166 nets again against the goal of 1,200 (every net
within 3 um of a router violation is routed afresh). Both misses stand in
``signoff/pending``.
