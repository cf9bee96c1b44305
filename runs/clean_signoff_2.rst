Release 1.0: sign-off and hand-off from a clean checkout
========================================================

This is the release run. ``make -j 2 signoff THREADS=8`` ran on a fresh clone
of commit a19935e, with ``build`` linked to an empty folder, and ``make
handoff THREADS=8`` then ran in the same clone. Both levels were laid out
from the committed files, the sign-off command ran whole on each, and every
project script passed.

=======================================  ========================================
Step                                     Result
=======================================  ========================================
``make -j 2 signoff`` (commit a19935e)   Passed, 2 h 51 min, 16 GB peak memory
Lane, synthesis to GDS and views         Built, three corners in a session each
Lane sign-off (``-j 6``)                 SIGNOFF PASS, 26 minutes
Top, synthesis to GDS                    Built beside the lane's sign-off
Top sign-off (``-j 12``)                 SIGNOFF PASS, 2 h 14 min
Project checks                           All passed, 9 minutes
``make handoff`` (commit 07a3406)        Passed, 7 minutes, every view written
=======================================  ========================================

The verdict lines:

.. code-block:: text

   SIGNOFF PASS pss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

The first ``make handoff`` at a19935e wrote the top's abstract and then
stopped at the slow timing model:

.. code-block:: text

   handoff: MISS 8 drivers have no parasitics in build/signoff/pss_top/parasitics/SS.spef, which belongs to another layout

The eight drivers were the input ports ``apb_wdata[20:23]`` and
``apb_wdata[28:31]``. No register uses these bits, so their nets have no
load and no wire, and the command's extraction gives them no entry. The
hand-off sessions' check, which stops on parasitics of another layout,
counted them as missing. Commit 07a3406 counts only drivers that have loads,
and names the others in the log. Its test with a parasitics file cut to its
first 1,000 nets still fails, now at 25,370 drivers. The clone was moved to
07a3406 and ``make handoff`` ran again: every layout, view and sign-off stage
was reported up to date by content, and every hand-off view was written and
checked:

.. code-block:: text

   handoff_lef: PASS build/handoff/pss_top.lef
   handoff_model: PASS pss_top slow: model less netlist slack, ... output max 1157 ports, largest -1.56 ps (scan_out[74]) ...
   handoff_model: PASS pss_top typical: ... output max 1157 ports, largest -1.04 ps (scan_out[82]) ...
   handoff_model: PASS pss_top fast: ... output max 1157 ports, largest -1.28 ps (scan_out[83]) ...
   handoff_sdc: PASS pss_top func slow: setup WNS 16.011 / 16.011 ps, hold WNS 25.502 / 25.502 ps, 29065 endpoints and 2872 port paths within 0.0020 ps
   handoff_sdc: PASS pss_lane func fast: setup WNS -0.000 / -0.000 ps, hold WNS 8.841 / 8.841 ps, 16524 endpoints and 666 port paths within 0.0002 ps
   handoff_scan: PASS 88 chains: 72 through the lanes (407 to 408 flops), 16 in the top (375 to 376 flops) ...
   handoff_tap: PASS 7 rows of a 4-bit instruction register agree with the document ...
   22 passed, 0 failed

All 24 constraint files (two levels, four modes, three corners) passed their
read-back. The lane's setup WNS of zero in the constraint sessions is the
borrowing entry lockup latches, as in the sign-off run. The three parasitics
files of each level are the same extraction, because the kit has one set of
RC rules for every corner.

Release bars
------------

The command's ``--release`` option applies its release bars, under which an
open item fails. After the release run, both levels were run whole again with
``--release`` on the same build, at commit 07a3406, each into a folder of its
own:

.. code-block:: text

   SIGNOFF PASS pss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports mark the run as a release run, and every figure equals the
release run's. The lane's run took 19 minutes and the top's 2 h 21 min. The
command does not write the record in a release run, so ``runs/signoff.csv``
was not rewritten.

Figures
-------

=====================================  ==============================  ==============================
Figure                                 Lane                            Top
=====================================  ==============================  ==============================
Setup WNS, slow corner                 0 ps at the entry lockups       +16.0 ps, ``beam4_ready`` to
                                       (borrowing)                     ``u_beam4.skid_data[69]``
Hold WNS, fast corner                  +8.7 ps, ``cfg_dx[3]`` to       +9.9 ps, ``u_xport0`` skid
                                       ``dx[3]``                       register scan path
Clock skew, port skew                  18.2 ps, 10.0 ps                45.8 ps, 24.0 ps
Power, MBIST workload                  38.55 mW (28.80 in macros)      320.66 mW (308.39 in lanes)
IR drop VDD                            0.539%, 3.77 mV at ``_22944_``  1.565%, 11.0 mV at
                                       (53.649, 45.63)                 ``clkbuf_leaf_53_clk`` (3.024,
                                                                       140.67)
IR drop VSS                            0.447%, 3.13 mV at              1.483%, 10.4 mV at
                                       ``u_lbuf.u_mem_lo.u_macro``     ``clkbuf_leaf_53_clk`` (3.024,
                                                                       140.4)
DRC                                    0, deck on 40 of 198 windows    0, deck on 453 of 2262 windows
Routing                                0 violations, 26,371 nets       0 violations, 39,967 nets
Cells, cell area                       23,017, 3,427.5 um2             38,420, 5,459.1 um2
Wire length                            189,606 um                      879,061 um
Coverage, lines and branches           99.7%, 99.3%                    99.6%, 98.9%
Mutants, all and control               30 of 30, 17 of 20              29 of 30, 19 of 20
=====================================  ==============================  ==============================

The project's checks on the final stages:

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
Layout targets                         Lane utilization 52.91% at the floorplan, 54.95%
                                       as built; channels 11.976 and 11.646 um; hold
                                       buffers 5.26% lane, 5.56% top, 5.31% block; SLVT
                                       8.72% lane, 7.64% top, 8.53% block; 1,439 pins on
                                       their edges; 4,029 of 12,086 M7 tracks kept free;
                                       summed drop 2.105% at peak (2.4%), 2.631% at 1.25
                                       times peak (3%)
Flat timing, four modes, two corners   Setup +30.2 ps slow, hold +9.9 ps fast, clock
                                       spread 54.2 ps slow and 53.5 ps fast (100 ps)
Scan shift                             88 chains: lane 9 of 407 to 408, top 16 of 375
                                       to 376
Four-state reset                       4 lane and 12 top control outputs known
Block BIST on the final netlists       80 macros pass in 8,715 core cycles; a stuck-at-1
                                       cell in lane 5 macro 7 fails that macro alone, at
                                       address 156 bit 37
Tests of the checks                    All failed on their bad inputs
=====================================  ==================================================

The BIST run simulates the netlists without cell delays and runs TCK at 4 ns
to shorten the simulation; the command's gate-level runs time the cells.

The whole block holds 222,556 cells (eight lanes and the top). The top's
figures equal those of the partial runs on the same layout
(``top_ir_centre.rst``), and the lane's those of its earlier whole run. The
record check passed at both levels. ``runs/signoff.csv`` still gives the
top's cell area and wire length from the layout before the centre-line
straps (5,526.2 um2 and 880,578 um), within the record check's tolerance.
