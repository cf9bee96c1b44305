Top, first whole sign-off run
=============================

The top of the capture and slew run (see that record) went through one whole
sign-off run, on the lane whose own whole run had passed. It took 143 minutes
on six cores beside other work. The verdict was SIGNOFF FAIL: 24 checks
passed, among them bench, coverage, mutants, gatesim, equivalence to the
synthesized netlist and to the RTL, crossings, LVS, routing, clocks and
levels, and six failed:

.. code-block:: text

   FAIL  drc          rule/V7.M7.EN.1: 26 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                      at (768.08, 282.13) in pss_top ...
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   FAIL  slack        setup/func/SS: -0.009936 ns, beam3_ready to u_beam3.main_data[60]$_DFFE_PP_/D;
                      17 of 13436 endpoints miss
   ERROR power        power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for pss_top

The V7 markers lay where the vias up to the outermost M8 straps met the ends
of the M7 straps, which stopped at the rows, 1.08 um inside the die. The grid
stage now runs the M7 straps out to the die edge.

The APB reset was the one input that the port buffering had skipped. Placement
now inserts a buffer by hand behind every input that still meets more than one
buffer, which took in the core and TAP resets and the two test controls too.

The setup misses were the beam ready inputs into the beam output slices of
links 3 and 4. The port budget counts from the mean clock arrival, and the
tree reached those slices 69 ps before the register nearest the mean, so the
inputs carried about 70 ps of hold padding and then missed setup by 10 ps. The
tree's skew limit is now 25 ps in place of 50. The tree's own skew fell from
30.6 to 18.2 ps, and after routing every output slice register lies within
17 ps of the mean arrival at the slow corner.

The ECO stage now also acts where hold is left with less than its 5 ps
margin. On the next top it found hold at +1.6 ps, padded it and routed
165 nets again, clean in one call of the router, which left hold at +10.0 ps.

Power and IR drop could not run. The locked limits name the two SRAMs in
[power] macro_mw, and at the top those sit inside the lanes, not in the top's
layout, which sign-off refuses. The lanes' own runs carry their power, so the
top's limits need the SRAM entries taken out; until then both checks stay on
the pending list.

=====================================  ==================  =============================
Figure                                 Signed-off top      Next top (flow's extraction)
=====================================  ==================  =============================
Setup WNS, slow corner                 -9.9 ps             +32.8 ps
Hold WNS, fast corner                  +10.1 ps            +10.0 ps
Clock skew (sign-off)                  58.3 ps
Port skew (sign-off)                   34.4 ps
Clock slew, typical                    25.6 ps
Router violations                      0                   0
Placed cells                           39,634              39,634
Cell area                              5,513.7 um2         5,511.4 um2
Hold buffers, share of cell area       6.1%                6.2%
Utilisation                            71.3%
Wire length                            878,899 um
=====================================  ==================  =============================

The next top was not signed off whole; see the lines below for the checks
that were run on it alone.

Correction
----------

This record took the open power and IR rows for a limit of the sign-off
command. They were not: the top's limits file gave the SRAMs' power at the
top, whose own layout holds no SRAM, and the command rightly refused it. The
limits now give that power in the lane's file alone, and the top's power and
IR checks run (``peak_power.rst`` and ``top_ir_centre.rst``).
