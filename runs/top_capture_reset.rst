Top, capture mode and the scan enable slew
==========================================

A sign-off run of the logic and timing groups on the finished top of the
capacity run passed equivalence, structure and crossings, and met setup and
hold in the functional and shift modes at every corner. Two items failed.

Reset to the links in capture
-----------------------------

In capture mode the constraints timed the core reset pin as data on the core
clock, 40% of the period outside the block, and the beam valid outputs keep
their 365 ps outside. A path from the pin through the synchronizer's bypass and
the gates of the links to an output then had 180 ps for the width of the die:

.. code-block:: text

   rst_n -> beam6_valid   -0.3309 slack (VIOLATED)   capture, typical corner

No at-speed pattern drives a reset: the tester applies resets only in shift-
speed patterns. Capture mode now holds both resets inactive by case analysis,
and only shift mode times them through the bypass.

Scan enable slew
----------------

One scan enable pin, at the end of the longest branch of the enable's buffer
tree, came out at 268 ps against the limit of 250 ps in sign-off's own
extraction, while the flow's read it under the limit. The repairs now keep 15%
of the slew limit in hand.

=====================================  ===============  ===============
Figure                                 Capacity run     This run
=====================================  ===============  ===============
Capture, reset to links, typical       -330.9 ps        held, not timed
Scan enable worst slew, slow           268 ps           (sign-off run)
Setup WNS, flow's extraction           +50.2 ps         +0.9 ps
Hold WNS, flow's extraction, fast      +9.9 ps          +10.3 ps
Cells                                  38,213           39,634
Cell area                              5,259.6 um2      5,513.7 um2
Hold buffers, share of cell area       4.9%             6.1%
=====================================  ===============  ===============

The slew margin cost 254 um2 of buffers and most of the setup margin that the
flow reads, since the beam ready inputs now carry more hold padding between a
launch on the mean clock arrival and beam slice registers that the tree
reaches 30 ps early.
