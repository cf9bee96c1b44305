Lane sign-off
=============

This run followed `lane_port_buffers`_ with one change: the clock stage hangs
each macro only on a leaf of the free clock, never on a leaf behind a clock
gate. Sign-off passed every check that applies, and the run's figures were
recorded in ``runs/signoff.csv``.

.. code-block:: text

   pass macros: 888 of 888 macro inputs proved equal to the RTL
   pass final/test=workload: passes from seed1, seed2, seed3, ones
   pass hold/func/FF: 0.008745 ns (at least 0), ...
   SIGNOFF PASS pss_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing
------

Sign-off gives zero setup slack in every mode and corner, because the entry
lockup latches borrow. The table gives the worst register or port instead, read
from sign-off's own timing tables, beside the flow's figure on its extracted
wires at the finish. The total negative slack is zero everywhere.

=================  ===========  ===========  =========================
Mode and corner    Setup        Hold         Flow, setup and hold
=================  ===========  ===========  =========================
func, slow         +43.8 ps     +22.9 ps     +41.8 ps, +23.8 ps
func, typical      +134.0 ps    +13.6 ps
func, fast         +173.3 ps    +8.7 ps      +173.1 ps, +9.8 ps
shift, slow        +1861.6 ps   +22.9 ps
shift, fast        +1916.7 ps   +8.7 ps
=================  ===========  ===========  =========================

Capture and BIST read the same as the functional mode. The fast corner's hold
keeps 8.7 ps in hand for the 4 to 6 ps that a lane loses when it is timed flat
inside the top.

Layout
------

=============================  ==================
Figure                         Value
=============================  ==================
Cells (taps and fill aside)    23,017
Cell area                      3,427.5 um2
Utilization                    54.95%
Hold buffers                   2,466, 5.26% of cell area
SLVT share                     8.7% of cells
Router violations              0
DRC and LVS                    clean
Clock latency, slow corner     168.4 ps (mean)
Clock skew, slow corner        18.2 ps
Static IR drop                 0.449% (limit 0.6%)
Power, workload                34.1 mW, 28.0 of it the macros
=============================  ==================

What was not checked
--------------------

The macros' timing rests on the kit's typical views with a 10% derate, so every
figure through a macro is an estimate. The lane's timing views have not yet been
held against flat timing at the top. The run took 37 minutes 37 seconds with
``-j 4``.

.. _lane_port_buffers: lane_port_buffers.rst
