Top ECO left shorts
===================

With the reset gates in their region, the release paths excepted and the mouth
of the middle channel kept clear (see the first route on the lane's views),
the top met setup after the clock tree and routed clean in one call of the
router, in 400 s. The ECO stage then read its timing as met but for a few
picoseconds of hold:

.. code-block:: text

   eco: before, setup 58.7 ps, hold -8.7 ps, 0 limit violations, 0 router violations

Those figures were wrong. The stage extracted the wires but never handed the
parasitics to the timer, which times from a SPEF file, so it timed the routed
top without wire delay. The ECO and finish stages now write the extraction to
a SPEF file and read it back.

The ECO stage repaired hold, took up the wires of the 762 nets whose pins had
changed or moved, and routed them again. That call of the router stopped with
56 violations, mostly shorts and end-of-line faults on M2 spread over the
bands, and extraction then refused the layout:

.. code-block:: text

   [WARNING DRT-9910] 56 violations are left after 7 rounds; this call does not close the route.
   [ERROR RCX-0577] 51 faults of the layout; no parasitics are kept.

The routing stage and the ECO now call the router again, up to three times,
while violations are left, and the ECO extracts over any that remain so that
sign-off reports them instead of the stage stopping silently.

The same run showed that 171 ports, mostly of the APB, had no buffer of their
own, which sign-off's electrical check asks for. Placement now buffers every
port, the two test controls under case analysis by hand, and the router keeps
those buffers.

=====================================  ===================
Figure                                 Global route
=====================================  ===================
Setup WNS, functional, slow            -10.4 ps
Setup TNS, functional, slow            -30.1 ps
Hold WNS, both modes, fast             +6.2 ps
Hold buffers, share of cell area       7.4%
Cells                                  39,804
Cell area                              5,435.5 um2
=====================================  ===================

Nothing in this run was signed off. The run that first reached the ECO stage
overlapped in time with a stopped earlier run that wrote to the same routing
folder, whose log lines it shares; the figures above come from this run's
stage reports.
