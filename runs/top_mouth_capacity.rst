Top, capacity at the mouth of the middle channel
================================================

When the lane's views were written again, the top's global route stopped with
overflow at the mouth of the middle channel once more, in the gcell columns at
x 22.8, 26.2 and 30.2 um, each one to three tracks over a horizontal capacity
of 16 or 17 over the whole height of the channel:

.. code-block:: text

   violation type: Horizontal congestion
      comment: capacity:17 usage:20 congestion:3
      bbox = (22.8000, 141.9300) - (23.3700, 142.5000)

Five changes were tried, one at a time, from the same clock tree stage:

======================================================  ================  ==========
Change                                                  Overflow, edges   Kept
======================================================  ================  ==========
None (views written again)                              40                
Via stacks under every fourth M7 strap only, in the     40                yes
channel, and all rounds against congestion
Tracks kept back for the detailed router lowered        475               no
on every layer
No tracks kept back at the mouth (region adjustment)    100               no
Placement density 0.45 in place of 0.60                 25                no
Configuration snapshot in the south band                0                 yes
======================================================  ================  ==========

The nets over capacity named the configuration snapshot's registers and the
buffers behind them. The snapshot had no region and settled beside the
splitter, so its 96 configuration bits to the lanes' side pins and its
settings to the splitter ran through the mouth. In the south band, beside the
APB registers that feed it, its wires reach the lanes' side pins up the
vertical channels, and the mouth carries the broadcast alone.

The thinned stacks first left their pads on M3 to M6 behind, which the grid
trial refused as shapes connected to nothing; the grid stage now removes them
with the stacks.

=====================================  ===================  ===================
Figure                                 Global route         Extracted, finish
=====================================  ===================  ===================
Setup WNS, functional, slow            -6.7 ps              +50.2 ps
Setup TNS, functional, slow            -16.4 ps             0
Hold WNS, both modes, fast             +7.9 ps              +9.9 ps
Router violations                                           0 (one call)
Hold buffers, share of cell area                            4.9%
Cells                                                       38,213
Cell area                                                   5,259.6 um2
=====================================  ===================  ===================

The extracted figures are the flow's own, from the functional and shift modes
at the slow and fast corners. Sign-off's own extraction and its capture and
BIST modes come in the sign-off runs.
