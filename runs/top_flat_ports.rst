Top, flat timing and the input ports' hold
==========================================

Flat timing read the top of run ``top_signoff_open`` together with the
signed-off lane, each with sign-off's extraction, in all four modes at both
corners. Paths inside each level and across the lane boundary met with room
to spare, and the clock's spread over all 34,984 registers stayed within the
specification's 100 ps. One hold check missed:

.. code-block:: text

   flat_timing: shift    fast           -0.0          0.0       -1.0     50.2
   flat_timing: MISS shift at fast: hold WNS -1.0 ps

   scan_in[86] -> u_beam5.main_data[50]/SI   clock network delay 292.78 ps at the launch
                                             (the top alone: 314.20 ps)   -1.00 slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival.
Flat, the lanes' 28,854 registers set that mean, and they are reached 21.4 ps
before the top's own mean at the fast corner, so every input on the core
clock starts its hold window that much earlier than the top's own sign-off
shows. The thinnest were ``scan_in[86]`` and ``pix_valid`` (1.6 ps). The
``0.0`` setup figures in shift mode are the lanes' entry lockup latches,
which borrow.

The ECO stage now sets the core clock inputs' minimum delay 25 ps earlier for
its hold repair (in the functional and shift modes), adds the padding, and
routes the touched nets again.

=====================================  ======================  ========================
Figure                                 Before the ECO          After (flow's RC)
=====================================  ======================  ========================
Flat hold WNS, fast, worst mode        -1.0 ps (shift)         +9.9 ps
Flat hold WNS, slow                    +20.3 ps                +28.7 ps
Flat setup WNS, slow (lane paths)      +43.8 ps                +43.8 ps
Clock spread, slow / fast              68.1 / 50.2 ps          63.1 / 51.6 ps
Top setup WNS, flow                    +33.0 ps                +32.9 ps
Top hold WNS, flow, fast               +1.6 ps (with offset)   +10.0 ps (with offset)
Nets routed again                                              648, 0 router violations
Cells                                  39,634                  39,890
Cell area                              5,511.4 um2             5,526.2 um2
Hold buffers, share of cell area       6.2%                    6.5%
=====================================  ======================  ========================

The "before" column is sign-off's extraction of that layout; the "after"
column uses the ECO stage's own extraction, which sign-off's has matched
within a few picoseconds on earlier runs. The flat run on sign-off's
extraction of the new layout is in the record of run ``top_signoff_eco``.
