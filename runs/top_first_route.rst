Top on the lane's first views, first route
==========================================

This run took the top through detailed routing on the lane's first abstract
and timing views (172.1 x 108 um, clock insertion 187 to 225 ps at the slow
corner), with the settings that the run on the placeholder had decided. The
die became 773.5 x 283.2 um. It decided three more changes.

Core reset far from its pin
---------------------------

The worst paths ran from the core reset synchronizer to the beam valid
outputs. The synchronizer's flops stood in their region at the reset pin, but
its test bypass, an OA222 behind an inverter of the pin, was left free and
settled 250 um to the west, so every path from the reset to the east edge
crossed half the die twice:

.. code-block:: text

   u_rst_core.stage2$_DFF_PN0_  (450.8, 5.1)
   _22403_ (OA222x2)           (201.1, 30.2)
   -263.07 slack (VIOLATED)  u_rst_core.stage2 -> beam0_valid, global routes

The region now takes every gate on the reset pin, every gate behind the
synchronizer and the gates that those feed, as long as their nets are small.

The same paths from the synchronizer's clock, which only carry the reset's
release, cannot change a gated output in that cycle: the link registers behind
the gates take their reset on the release edge and still hold 0. They are now
a false path with that reason in the constraints, while the assertion from
the pin stays bounded to one period.

Mouth of the middle channel
---------------------------

Detailed routing did not close. It was stopped after 47 minutes with 32
violations left, all at the west end of the middle channel (x 19 to 20 um,
y 138 to 145 um), where the broadcast bus turns out of the west column beside
the splitter's issue registers. The 140 violations of its fourth iteration
and the 4 global-route edges left over capacity lay there too:

.. code-block:: text

   Short net:_06027_ net:net78531 (19.93, 138.43) on Layer M4
   [WARNING GRT-9014] 4 gcell edges have more wires than free tracks.

A soft placement blockage now keeps global placement out of an 8 by 7 um box
there. A blockage with a density limit was tried first and refused, because
the rows inside hold fixed taps and end caps.

=====================================  ==============  =============
Figure                                 This run        Next run
=====================================  ==============  =============
Placement WNS, ideal clocks            -286.5 ps       -15.1 ps
Placement TNS, ideal clocks            -3,463.5 ps     -32.0 ps
Global-route overflow                  4 edges         0
Router violations                      32, stopped     0
=====================================  ==============  =============

Nothing in this run was extracted or signed off.
