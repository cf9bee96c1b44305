Grid-only IR trial of the top
=============================

The design review found that, with VDD and VSS bumps in a checkerboard on the
50 um grid, the top might not reach its share of the static drop (DR-10 in the
design review record), and estimated about 2.0% from the kit's notes. The
specification (section Budgets) gives the top 1.8% of the supply from the bumps
to the lane pins, and the lane 0.6% from its pins to its cells, at peak power.
This trial measured the top's share on the real bump map and the planned mesh
before RTL freeze. The top passes with a wide margin, so the split stays as it
is.

Method
------

The trial runs on the database of the top's power grid stage, with the lanes
placed and the mesh built, and no placed logic but the taps. You run it with
``make top-ir-trial``. It writes its figures to ``ir_trial.txt`` in the trial's
build folder and fails when the worst drop at a lane pin exceeds the share in
the locked limits.

The grid is the one that the flow builds for the top:

* M8 and M9 straps 1.5 um wide, VDD and VSS in pairs at a 5 um pitch, so ten
  pairs lie under each bump pitch.
* M7 straps one track wide on the free tracks between the reserved ones, a pair
  every 3.84 um, with vias down to the lanes' M6 supply pins and via stacks
  down to the cell rails.
* Bumps on a 50 um grid centred on the 785 x 288 um block, 16 by 6, VDD and
  VSS alternating. Each pad is taken as 20 um square and feeds the mesh at
  points 5 um apart on every M9 strap of its net under the pad, 16 points a
  bump. The same points are written for sign-off's power sources.

The static solve took the resistances that sign-off takes for ASAP7 (0.401
ohm a square on M7, M8 and M9, 8.2 ohm a cut on V6 and V7, 6.3 on V8), ideal
sources at the typical supply of 0.70 V, and 1.25 times the peak power:

==========================  ===========  ======================================
Load                        Peak         Basis
==========================  ===========  ======================================
Boundary macros, a lane     24.0 mW      8 x 3.0 mW, the specification's figure
Line-buffer macros, a lane  4.0 mW       2 x 2.0 mW, the specification's figure
Lane logic                  20 mW        Estimate, below
Top logic                   30 mW        Estimate, below
Block                       414 mW       517.5 mW at 1.25 times peak
==========================  ===========  ======================================

The logic figures are estimates at 1.1 GHz and 0.70 V from the kit's typical
Liberty. A lane of about 26,000 cells holds about 3,000 flip-flops at about
2 fJ a cycle each with their share of the clock tree (7 mW), and about 20,000
gates switching 0.4 times a cycle at about 0.9 fJ (8 mW) under checkerboard
dose, with data flops and leakage on top. The top as synthesized holds about
6,100 registers (13 mW with the clock), a few thousand gates (3 mW), and the
long buses: the 128-bit broadcast over the middle channel to eight lanes and
the eight 128-bit links over up to 700 um (about 12 mW). Each lane draws its
power through the shapes of its M6 supply pins. The top's power is spread
evenly over the 12,794 tap and end cells, which stand every 25 um in every row
of the top's regions.

Results
-------

========================================  ========  ==========  ==========
Case                                      Power     Lane pins   Top rows
========================================  ========  ==========  ==========
Review estimate                           peak      about 2.0%
Trial: dense mesh, 16 points a bump       517.5 mW  0.715%      0.729%
One point a bump (pad centre)             517.5 mW  1.833%      1.877%
Logic power doubled                       755 mW    1.024%      1.232%
M8 and M9 pairs at 20 um                  517.5 mW  4.625%      4.477%
========================================  ========  ==========  ==========

Drops are the worse of the two rails, in percent of 0.70 V. The trial's lines:

.. code-block:: text

   ir_trial: 8 lanes at 60.0 mW, 12794 top cells sharing 37.5 mW, 517.5 mW in all
   ir_trial: VDD worst drop at a lane pin 5.00 mV, 0.715% of supply (u_lane3,...)
   ir_trial: VSS worst drop at a lane pin 4.90 mV, 0.701% of supply (u_lane7,...)
   ir_trial: the drop at the lane pins is within the top's share of 1.8%

The dense mesh reaches 0.72% at 1.25 times peak, which is 0.57% at peak,
against the share of 1.8% at peak. The worst lane pins are those of the
eastern lanes, and the worst rows lie in the channel between lanes 1 and 2,
where the bumps of one rail are farthest apart. The last three rows were run
by hand as variants of the trial and are not part of the flow. They show where
the margin comes from. A mesh at a quarter of the density misses by a factor of
2.5. Feeding each bump at a single point costs 2.5 times the drop, because
M9 is thin and the current crowds into one strap, so sign-off must be given
the points under each pad, as the grid stage writes them.

Not covered
-----------

* The lane's own drop, its 0.6% share, is not modelled. The lane abstract in
  this trial was a placeholder of the planned 175 x 110 um outline with M6
  supply straps every 2.16 um, not the lane's own abstract.
* Package, bump and pad resistance are left out, since the sources are ideal.
* The top's logic is represented by the taps, not by placed cells with their
  own activity. Its 37.5 mW is spread evenly, while the real logic gathers in
  the bands and the east column.
* M8 and M9 carry M7's sheet resistance, as in sign-off, since the kit gives
  them none. Real top metals are thicker, so the figure is on the safe side.
* Dynamic drop and current density were not judged.

Every figure here rests on estimated logic power and a placeholder lane
abstract, and is an estimate until sign-off's drop check runs on the routed
top with the workload's power.

The command's drop check has since run on the routed top at the MBIST peak
of 320.7 mW and read more than this trial at lower power. The reasons and
the supply straps that answer them are in ``top_ir_centre.rst``.
