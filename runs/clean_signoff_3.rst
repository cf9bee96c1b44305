Release 1.1: first run from a clean checkout
============================================

``make -j 2 signoff THREADS=8`` ran on a fresh clone of commit 3ef7f24, with
``build`` linked to an empty folder, from 14:03 to 16:41, 2 h 38 min. It built
the lane, the 1.0 top and the ECO from the committed files, ran the sign-off
command whole on the lane and on the ECO, and then the project checks. It
did not give release 1.1: the ECO's run was OPEN on electrical and on the
rerouted-nets goal, and the make stopped in the checks' own tests.

=======================================  ========================================
Step                                     Result
=======================================  ========================================
Lane, synthesis to GDS and views         Built, 2 minutes
1.0 top, synthesis to GDS                Built, 14 minutes
ECO, edits to GDS and scan chains        Built, 7 minutes
Lane sign-off (``-j 6``)                 SIGNOFF PASS
ECO sign-off (``-j 12``)                 SIGNOFF OPEN, 1 h 57 min
Project checks on the ECO's layout       All passed, 7 minutes
Checks' own tests                        Stopped: the layout target test had no
                                         report of the 1.0 top
=======================================  ========================================

The verdict lines:

.. code-block:: text

   SIGNOFF PASS pss_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pss_top_eco (not signed off): 29 passed; open: electrical, goals; not applicable: antenna, rebuilt, faults

The ECO came out as the working build's final layout (commit e717397): 882
cells added, 131 removed, none moved or resized, 1,889 nets rerouted by the
command's count, 5,549.1 um2 of top cell area and 320.84 mW at peak. The
command's figures on it:

=========================  ================================================
Figure                     ECO sign-off run
=========================  ================================================
Setup, worst               +10.4 ps (func, capture and MBIST at SS)
Hold, worst                +7.8 ps (FF); +25.7 ps at SS
Clock skew, port skew      70.8 ps, 28.8 ps
Static IR drop             1.567% (10.97 mV)
Power at peak              320.84 mW
Bench mutants              93.3% of all, 95.0% of control
Coverage                   99.6% lines, 99.0% branches
DRC                        pass on the run's draw of 453 of 2,262 windows
=========================  ================================================

Every other check passed: frozen, structure, bench, design, equivalence,
RTL, coverage, mutants, placement, gate simulation, crossings, LVS, DRC,
grid, macros, power, parasitics, slack, corners, IR drop, exceptions,
constraints, clocks, SDC, routing, levels and the record of the committed
figures. The two open items were those of ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_mbist.record_q[83]$_DFF_P_/SE 0.2511 ns (at most 0.25), u_mbist.record_q[24]$_DFF_P_/SE 0.2509 ns (at most 0.25)
   fail nets_rerouted: 1889 (at most 1200)

The project checks then passed on the ECO's final netlists and layout:
scan shift through 88 chains, reset X, the block BIST through the TAP with
the planted fault (80 macros, IDCODE of 1.1), the layout targets with the
summed IR drop (2.107% at peak, 2.633% at 1.25 times peak) and flat timing
in every mode (+27.5 ps setup and +4.6 ps hold at the fast corner, skew
81.6 ps). The checks' own tests passed for scan shift, reset and flat
timing, and the layout target test stopped at once:

.. code-block:: text

   FAIL  the LEF list, the sign-off reports or files are missing: build/signoff/pss_top/report.json

It planted its faults in the 1.0 top and read the 1.0 top's sign-off
report, which a run of release 1.1 does not write. Commit 01c3782 gives it
the layout and report of the release under check. Run by hand in the same
clone on the ECO's layout, its base passed and all eight planted faults were
reported.

What followed
-------------

The scan enable pins were traced in the flow's timer on the same layout.
Both of the flow's modes hold ``scan_en`` by case analysis, and under it the
enable tree's buffers have no output slew, so the flow read 117 ps at
``u_mbist.record_q[83]/SE`` where the command read 251 ps; with ``scan_en``
free the flow read 265 ps there. The slew repair of every stage, at 1.0 and
in the ECO, has so never seen the scan enable tree. Commit f344a47 reads the
enable copies with ``scan_en`` free, joins the new flops only to copies with
room, and makes the finish stage fail if a copy that new flops joined reads
over 250 ps (``runs/top_eco_signoff.rst``, section "Scan enable fix").
