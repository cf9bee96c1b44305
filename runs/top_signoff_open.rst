Top, whole sign-off run with only the power rows open
======================================================

The top with the M7 straps run to the die edge, every input buffered and the
tree's skew limit at 25 ps (commit 943a720) went through one whole sign-off
run with ``--record``, on the lane whose own whole run had passed. It took
143 minutes with 12 cores. The verdict was SIGNOFF OPEN: 27 checks passed,
and only power and IR drop stayed open, as listed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  slack        87 of 87 items passed
   PASS  electrical   37 of 37 items passed
   PASS  clocks       44 of 44 items passed
   PASS  routing      6 of 6 items passed
   OPEN  power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           (the same)
   SIGNOFF OPEN pss_top (not signed off): 27 passed; open: power, ir

The three failures of the first whole run are gone: no V7 enclosure marker
is left at the die edge, ``presetn`` has its buffer, and the beam ready inputs
meet setup. The record check wrote the run's figures to ``runs/signoff.csv``.

Power and IR drop did not run at the top. The top's limits of that time gave
the SRAMs' power in ``[power] macro_mw``, and the command applies those
figures only to macros placed in the top's own layout, while the SRAMs lie
inside the lanes (see `Correction`_).
The lanes' own runs carry that power (34.1 mW a lane, 28.0 mW of it in the
SRAMs). The grid trial (``make top-ir-trial``) stands in for the top's drop.

======================================  =============================================
Figure (sign-off)                       This run
======================================  =============================================
Setup WNS, slow / typical / fast        +48.2 / +169.2 / +235.0 ps (func, capture,
                                        mbist); shift +426.2 ps
Hold WNS, slow / typical / fast         +30.8 / +16.8 / +9.9 ps (every mode)
Worst setup path                        ``pix_valid`` to ``u_splitter.overlap_index``
Clock skew, port skew (clk)             44.0 ps, 24.4 ps
Clock latency, slow                     526.4 ps
Clock slew, typical                     28.3 ps
Router violations, DRC markers          0, 0
Placed cells, cell area                 39,634, 5,511.4 um2
Utilisation                             71.3%
Wire length                             880,314 um (M7 42,143 um)
All levels' cells                       170,794
======================================  =============================================

Flat timing on this run's extraction found one hold miss at an input port,
which the next run's ECO stage answers (see that record). The grid trial on
this layout read 0.78% at the lane pins and 1.06% at the top's own cells
against the top's 1.8%.

Correction
----------

This record took the open power and IR rows for a limit of the sign-off
command. They were not: the top's limits file gave the SRAMs' power at the
top, whose own layout holds no SRAM, and the command rightly refused it. The
limits now give that power in the lane's file alone, and the top's power and
IR checks run (``peak_power.rst`` and ``top_ir_centre.rst``).
