Lane, port buffers and the don't-use list
=========================================

This run followed `lane_first_route`_ with three changes to the flow, and it
was the first whole sign-off run with the lane's nine scan chains.

* The clock stage puts a buffer between every port and any cell other than a
  buffer or an inverter, and keeps it from repair. Setup repair had taken such
  buffers off the scan inputs at once, because the entry lockup latch borrows
  and its path always shows zero slack.
* Global placement and placement now apply the don't-use list to their repairs,
  as the later stages already did.
* Repair may no longer swap a clock gate to SLVT.

Results
-------

The port check passed, and the netlist held no SLVT flip-flop or clock gate,
and no cell of the don't-use list apart from the delay cells for hold and the
fillers. The buffers on the inputs also stood in for some hold padding.

================================  =============  =============
Figure                            First route    This run
================================  =============  =============
Ports meeting logic               19             0
Cells of the don't-use list       about 3,800    0
SLVT flip-flops                   25             0
SLVT clock gates                  7              0
Hold buffer area                  6.08%          5.42%
Hold, fast corner, sign-off       +10.3 ps       +10.5 ps
Sign-off run time                 41 min 48 s    34 min 58 s
================================  =============  =============

The run failed equivalence, the RTL comparison and every gate-level run on the
final netlist:

.. code-block:: text

   fail macros: 4 of 888 macro inputs differ from the synthesised netlist:
        u_lbuf.u_mem_lo.u_macro/rclk, u_lbuf.u_mem_lo.u_macro/wclk,
        u_lbuf.u_mem_hi.u_macro/rclk, u_lbuf.u_mem_hi.u_macro/wclk
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: 26 errors,
        after: ERROR at cycle 4204: beam0 frame 1 row 16 beat 63

Cause and fix
-------------

The clock stage hung each macro on the leaf buffer nearest to its clock pin.
The nearest leaves of the two line-buffer macros now stood under the line
buffer's clock gate, so the macros took a gated clock where the synthesized
netlist gives them the free one. The first route had passed by chance, because
a free leaf happened to be nearer. The stage now takes only leaves whose way to the clock
port passes buffers alone.

The MBIST run, which had failed in the first route, passed on the RTL in this
run, as did coverage and mutants (28 of 30, and 16 of 20 in control logic).

.. _lane_first_route: lane_first_route.rst
