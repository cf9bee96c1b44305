Release 1.1: the sign-off command on the ECO
============================================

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
--------------------------------------------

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
----------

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
-----

The goals check did not report. By the flow's own count the ECO added 1,044
cells against the goal of 1,000 (about 440 of them repair and hold buffers
of the new logic, many against slack that only the placement estimate
showed) and routed 4,166 nets again against the goal of 1,200 (every net
within 3 um of a router violation is routed afresh). Both misses stand in
``signoff/pending``.
