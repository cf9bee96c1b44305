Lane, first route to sign-off
=============================

This run took the lane from placement through the clock tree, global and
detailed routing, the ECO stage and the finish to a merged GDS, and then
through one whole sign-off run. It settled the routing layer adjustments and
the way the macros are clocked, and it found the ports that met logic without
a buffer.

Clock tree
----------

A first tree with the macros left on the clock gave them a tree of their own.
At the slow corner their clock pins saw about 101 ps of latency, against 185 to
198 ps at the registers, so every macro input would have needed about 85 ps of
hold padding on top of its 50 ps hold time. The clock stage now takes the
twelve macro clock pins off the clock before the tree is built and hangs each
one on a buffer of its own, driven by the input net of the nearest leaf buffer.

=============================  ================  ==================
Slow corner, placement wires   Macros on clock   Macros hung after
=============================  ================  ==================
Register latency               185 to 198 ps     187 to 202 ps
Macro latency                  101 to 116 ps     206 to 211 ps
=============================  ================  ==================

Global route
------------

With 25% of every layer held back, the router was left with overflow in the
centre gap between the boundary banks, where the output bus runs down to its
pins and the merge logic stands::

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   M6              287115         77011           26.82%             1 /  0 /  9
   Total          1804154        334060           18.52%             1 /  1 / 11

Lowering M6 to 10% cleared that layer, but the timing-driven route then left
three vertical edges on M3 and M5 at x = 82 to 85 um, all of them crossed by
``out_data`` bits. Holding back 15% on M3 and 10% on M5 cleared those too. The
die as a whole uses 17% of its tracks, so the lower adjustments cost nothing
elsewhere, and detailed routing finished with no violation in 25 seconds.

=====================================  ========  ====================
Adjustment (M2, M3, M4, M5, M6)        Overflow  Tightest area
=====================================  ========  ====================
0.25 on every layer                    11 edges  106%
0.3, 0.2, 0.2, 0.2, 0.1                3 edges   119%
0.3, 0.15, 0.2, 0.1, 0.1               0         116%
=====================================  ========  ====================

Sign-off
--------

The whole run took 41 minutes 48 seconds with ``-j 4``. Timing, clocks,
routing, DRC, LVS, equivalence, IR and power passed. Hold agreed with the
flow's own figure on extracted wires within 0.5 ps:

=======================  =============  ===========
Figure                   Flow (finish)  Sign-off
=======================  =============  ===========
Hold, fast corner        +10.8 ps       +10.3 ps
Hold, typical corner                    +17.7 ps
Hold, slow corner        +29.4 ps       +29.1 ps
Register setup, slow     +44.1 ps       0 (latch)
Clock skew, slow         15.9 ps        14.2 ps
Cells                    23,299         23,345
Static IR drop                          0.449%
=======================  =============  ===========

Sign-off's setup figure is the entry lockup latch, which borrows and so always
reads zero. Its failures were these:

.. code-block:: text

   fail port_buffers: 19 ports meet logic with no buffer or pad between: bist_clear, bist_run,
        scan_in[0], scan_in[1], scan_in[2] and 14 more
   fail run/test=mbist: BENCH FAIL: 4 errors, after: ERROR at cycle 32251: MBIST record 0x10000
        shows a pass in state 3
   error run: runs/signoff.csv has no row for pss_lane: run once with --record, and commit it

The MBIST run fails on the RTL as well, so the same failure stands in the
bench, coverage, mutant and gate-level checks. It lies in the RTL or the bench,
not in the layout, and is listed as pending. The two other faults were fixed in
the following run, which is recorded in `lane_port_buffers`_.

The final netlist also held 25 SLVT flip-flops, 7 SLVT clock gates and about
3,800 cells from the don't-use list, apart from the hold cells and fillers. The
placement stages put in the first and the last, since their repairs ran without
the list, and setup repair after the tree swapped the clock gates.

.. _lane_port_buffers: lane_port_buffers.rst
