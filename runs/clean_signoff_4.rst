Release 1.1: sign-off and hand-off from a clean checkout
========================================================

This is the release run of 1.1. ``make -j 2 signoff THREADS=8`` ran on a
fresh clone of commit e42faa3, with ``build`` linked to an empty folder, and
``make handoff THREADS=8`` then ran in the same clone. The lane, the 1.0 top
and the ECO were built from the committed files, the sign-off command ran
whole on each of the three, every project check passed on the ECO, and every
hand-off view was written and checked.

=======================================  ========================================
Step                                     Result
=======================================  ========================================
``make -j 2 signoff`` (commit e42faa3)   Passed, 3 h 08 min, 17.9 GB peak memory
Lane, synthesis to GDS and views         Built, 2 minutes
1.0 top, synthesis to GDS                Built, 9 minutes
ECO, edits to GDS and scan chains        Built, 10 minutes
Lane sign-off (``-j 6``)                 SIGNOFF PASS, beside the top's layout
ECO sign-off (``-j 12``)                 SIGNOFF PASS, 1 h 21 min
Project checks on the ECO's layout       All passed, 6 minutes
1.0 top sign-off (``-j 12``)             SIGNOFF PASS, 1 h 19 min
``make handoff``                         Passed, 5 minutes, 28 of 28 view tests
=======================================  ========================================

The verdict lines:

.. code-block:: text

   SIGNOFF PASS pss_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pss_top_eco: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS pss_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The clone stood outside the project's folder, where the locked limits are
not found, so ``lock`` had nothing to compare. ``signoff run --only lock``
in the working checkout at the same commit passed for all three
configurations.

Before this run, a clean checkout of commit 3a74827 stopped at the ECO's
edits stage, which reads the routed 1.0 top but named only the two synthesis
stages as its prerequisites:

.. code-block:: text

   stamp: edits is missing its inputs: build/pss_top/finish/pss_top.def build/pss_top/finish/pss_top.v

Commit 289e3ee names the 1.0 top's finish stage there. In this run the
edits stage ran after it, as the stamps' times show (finish at 03:29:45,
edits at 03:32:00).

Figures
-------

The ECO's layout came out as the working build's layout of commit 53a3caa,
figure for figure, and every main figure of the three runs lay within the
command's 2% of ``runs/signoff.csv``.

==========================  ============================  ===========================  =========================
Figure                      ``pss_top_eco`` (1.1)         ``pss_top`` (1.0)            ``pss_lane``
==========================  ============================  ===========================  =========================
Setup, worst                +15.1 ps                      +16.0 ps                     0.0 ps (borrowing lockups)
Hold, worst (FF)            +8.0 ps                       +9.9 ps                      +8.7 ps
Power at peak (MBIST)       320.83 mW                     320.66 mW                    38.55 mW
Static IR drop, VDD         1.568%                        1.565%                       0.539%
Cell area                   5,550.6 um2                   5,459.1 um2                  3,427.5 um2
Coverage, lines/branches    99.6% / 99.0%                 99.6% / 98.9%                99.7% / 99.3%
Mutants, all/control        28 of 30 / 20 of 20           29 of 30 / 19 of 20          30 of 30 / 17 of 20
ECO goals                   717 added, 4 removed,         n/a                          n/a
                            0 moved, 1,105 nets rerouted
Planted fault               caught by ``test=mbist``      caught by ``test=mbist``     none listed
==========================  ============================  ===========================  =========================

Both tops planted ``tests/faults/idcode_length.patch``, an IDCODE register
one bit longer, and the bench caught it:

.. code-block:: text

   caught by bench:run/test=mbist: BENCH FAIL: 1 errors, after: ERROR at cycle 1339: instruction 0010:
   the marker b3c5 came out as 678a after 32 bits, so the register is not 32 bits long

The project checks on the ECO's final netlists and layout passed: scan
shift through 88 chains (lane 9 x 407 to 408, top 16 x 375 to 418), reset X
(12 top and 4 lane control outputs known), block BIST (80 macros pass the
clean run, only lane 5 macro 7 fails with its planted cell), flat timing
(+33.9 ps setup, +7.0 ps hold at the fast corner, skew 61.5 ps slow and
58.7 ps fast), the layout targets (summed IR drop 2.107% at peak and 2.634%
at 1.25 times peak, top hold buffers 5.50%, SLVT 7.92%) and every check's
bad-input test.

Hand-off
--------

``make handoff`` wrote the views of the lane and of the ECO, with the TAP
table of 1.1, and checked each against the layout or the sign-off timing:

.. code-block:: text

   handoff_lef: PASS build/handoff/pss_top.lef
   handoff_model: PASS pss_top func slow: model less netlist slack, ... output max 1157 ports, largest -1.57 ps (scan_out[74]) ...
   handoff_model: PASS 15 Liberty files give the outline of their abstract within 0.01 um2
   handoff_sdc: PASS pss_top func slow: setup WNS 14.973 / 14.973 ps, hold WNS 25.744 / 25.744 ps, 29270 endpoints and 2872 port paths within 0.0003 ps
   handoff_sdc: PASS pss_top func fast: setup WNS 218.562 / 218.562 ps, hold WNS 8.019 / 8.019 ps, 29270 endpoints and 2872 port paths within 0.0020 ps
   28 passed, 0 failed

Not run here: the top's DRC deck and mutants on other seeds, as before.
