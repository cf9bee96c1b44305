Top IR drop under sign-off, and the straps over the lanes' centre lines
=======================================================================

With the SRAMs' power moved to the lane's limits, the top's power and IR
checks ran under the sign-off command for the first time, on the top of run
``top_signoff_eco`` (commit 2ca644d). Both were run with
``signoff run --only power,ir``, once on each workload of
``runs/peak_power.rst``. Power passed. IR drop failed on both workloads:

.. code-block:: text

   streaming (285.5 mW)
   fail drop/VDD: 2.0081 % (at most 1.8), 14.1 mV at u_lane1 (289.953, 84.048)
   fail drop/VSS: 1.9417 % (at most 1.8), 13.6 mV at u_lane5 (289.953, 204.024)
   MBIST (320.7 mW)
   fail drop/VDD: 2.2676 % (at most 1.8), 15.9 mV at u_lane1 (289.953, 84.048)
   fail drop/VSS: 2.1924 % (at most 1.8), 15.3 mV at u_lane5 (289.953, 204.024)

Cause
-----

Every failing point lies on a lane's centre line. The command draws a lane's
whole current at the middle of each of its 19 M6 supply pins, about 2.9 mA
a pin at MBIST power. The core grid's M7 straps stand every 3.84 um, and the
nearest to the centre line are 1.8 um away on either side. The current at
each pin's middle therefore runs along the M6 pin to the two nearest via
stacks. In the command's current file the M6 to M7 vias beside the centre
carried up to 1.8 mA each, against 0.19 mA for the busiest via of the same
grid in the grid-only trial, where the router's analysis spreads a lane's
current over all its pin shapes. The top's own cells were within the limit
at 1.58%, at a clock root buffer on the west edge (4.9, 145.5).

Fix
---

The power grid stage now lays a strap on every free M7 track within 0.7 um
of each lane's centre line, VDD and VSS in turn, with a via to each M6 pin
and M8 strap of its own net that it crosses: 118 straps over the eight lanes,
clear of the reserved tracks. The lane's merge, output slice and MBIST engine
stand in its centre gap, so the straps also serve the densest part of the
lane. Before the rebuild, the same straps added to the routed database and
solved with the command's resistances and instance powers gave:

=====================================  ================  ================
VDD at MBIST power                     Before            With the straps
=====================================  ================  ================
Worst lane centre point                15.9 mV, 2.27%    9.6 mV, 1.38%
Worst top cell                         11.1 mV, 1.58%    11.0 mV, 1.58%
=====================================  ================  ================

The top was then rebuilt from the floorplan (commit 8cab5ff). The figures of
the command on the rebuilt top are in `Result`_.

Comparison with the grid-only trial
-----------------------------------

The grid-only trial (``runs/ir_trial.rst``) read 0.78% at the lane pins and
1.06% at the top's cells at 1.25 times an estimated peak of 414 mW, with the
same sheet and via resistances. The command reads more at lower power, for
two reasons:

- The trial's analysis, in the router, spreads each lane's current over the
  whole of its M6 pins. The command draws it at the middle of each pin, so
  its figure at the lanes is set by the vias next to the centre line, which
  the straps above answer.
- The trial spreads the top's power evenly over the placed taps of the power
  grid stage. The command places each cell's own power on the routed layout,
  and the worst top cell is a clock root buffer at the west edge, where only
  one side has bumps. That drop (1.58%) comes from the cells' real places and
  the thin M1 and M2 rails, which the trial cannot see.

Result
------

The rebuilt top went through ``signoff run --only power,ir`` at MBIST power,
with the lane's own run of 38.55 mW:

.. code-block:: text

   PASS  power        5 of 5 items passed
         note: each pss_lane counts with the 38.55 mW of its own run
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.5654 % (at most 1.8), 11 mV at clkbuf_leaf_53_clk (3.024, 140.67)
         drop/VSS: 1.4827 % (at most 1.8), 10.4 mV at clkbuf_leaf_53_clk (3.024, 140.4)

=====================================  ================  ================
Figure                                 Before            Rebuilt
=====================================  ================  ================
Block power, MBIST                     320.7 mW          320.7 mW
Worst drop, VDD                        2.27% (lane 1)    1.57% (top cell)
Worst drop, VSS                        2.19% (lane 5)    1.48% (top cell)
Worst lane centre point, VDD           2.27%             1.38%
Setup WNS, slow corner                 +44.0 ps          +16.0 ps
Hold WNS, fast corner                  +9.9 ps           +9.9 ps
=====================================  ================  ================

Each rail's worst drop now lies at a clock leaf buffer near the west edge,
where bumps feed from one side only. With the lane's own worst drop of
0.539% (VDD, at a cell near (53.6, 45.6) in the lane), the two levels sum to
2.10% against 2.4% at peak, or 2.63% against 3% at 1.25 times peak.

The rebuild also moved the top's worst setup path, now from ``beam4_ready``
to ``u_beam4.skid_data[69]`` at +16.0 ps, against +44.0 ps at
``beam3_ready`` before. The slack comes from ``signoff run --only slack`` on
the rebuilt top. The top's whole sign-off run on this layout is recorded in
``runs/clean_signoff_2.rst``.
