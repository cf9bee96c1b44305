First synthesis of both levels
==============================

Both levels were synthesized at full size at the slow corner with the real
clock, from the first complete RTL, before any layout. The figures set the
resampler width and the lane's scan chains.

=========  ========  ==========  ============  ===================================
Level      Cells     Registers   Cell area     Note
=========  ========  ==========  ============  ===================================
pss_lane   19,148    3,669       2,686 um2     plus 6,086 um2 of macros; SLVT 6.8%
pss_top    21,081    6,130       3,181 um2     lanes as hardened blocks
=========  ========  ==========  ============  ===================================

The plan expected about 26,000 instances a lane with 16 resampler columns and
allowed 8. At 16 columns the lane already comes out below the estimate, and 8
would shrink only the interpolators while halving the row rate, so the lane
keeps 16 columns and 8 is not built. The top is larger than the plan's 14,000
because every link hop is a two-entry slice: the pixel input, the eight
transport and the eight beam output slices hold 17 x 2 x 128 data bits.

The lane's 3,669 flip-flops do not fit eight chains of at most 440, so the lane
has nine chains of 407 or 408, and the block 88 scan ports.

Placed timing at the slow corner, with scan flops, clock gates, 5% derate and
27 ps uncertainty:

=========  ==================================  =====================
Level      Placed setup WNS                    Source
=========  ==================================  =====================
pss_lane   +21.3 ps with a trial clock tree    flow, lane place
pss_top    -13.0 ps with ideal clocks          flow, top place
=========  ==================================  =====================

The top's miss ran from lane 7's ``out_idle`` to the splitter's idle flag and
from the reset-gated beam valids; both closed in the routed runs that
followed (``top_first_route`` onwards).
