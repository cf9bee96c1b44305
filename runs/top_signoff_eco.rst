Top, whole sign-off run after the input ports' ECO
==================================================

The top of run ``top_flat_ports`` (the ECO stage's hold repair of the core
clock's inputs, commit 2ca644d) went through one whole sign-off run with
``--record``, on the extended bench with twelve runs. It took 141 minutes
with 12 cores. The verdict was again SIGNOFF OPEN, with only the power and
IR rows open, which the top's limits of that time kept from running (see
`Correction`_):

.. code-block:: text

   PASS  slack        87 of 87 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           (the same)
   SIGNOFF OPEN pss_top (not signed off): 27 passed; open: power, ir

Flat timing then read this run's extraction of the top with the lane's:

.. code-block:: text

   flat_timing: mode     corner    setup WNS    setup TNS   hold WNS     skew
   flat_timing: func     slow           43.8          0.0       28.7     68.1
   flat_timing: func     fast          247.4          0.0        9.9     50.2
   flat_timing: shift    fast           -0.0          0.0        9.9     50.2
   flat_timing: PASS, 8 sessions

The shift mode's setup figure is the lanes' entry lockup latches, which
borrow to zero slack.

======================================  ====================  ====================
Figure (sign-off)                       top_signoff_open      This run
======================================  ====================  ====================
Setup WNS, slow / typical / fast        +48.2 / +169.2 /      +44.0 / +162.8 /
                                        +235.0 ps             +222.9 ps
Worst setup path                        ``pix_valid``         ``beam3_ready``
Hold WNS, slow / typical / fast         +30.8 / +16.8 /       +30.8 / +16.8 /
                                        +9.9 ps               +9.9 ps
Flat hold WNS, fast                     -1.0 ps (shift)       +9.9 ps
Flat clock spread, slow / fast          68.1 / 50.2 ps        68.1 / 50.2 ps
Clock skew, port skew (clk)             44.0, 24.4 ps         44.0, 24.3 ps
Clock slew, typical                     28.3 ps               28.3 ps
Router violations, DRC markers          0, 0                  0, 0
Placed cells, cell area                 39,634, 5,511.4 um2   39,890, 5,526.2 um2
Wire length                             880,314 um            880,578 um
Coverage, lines and branches            99.6%, 98.9%          99.6%, 98.9%
Mutants, all and control                28 of 30, 18 of 20    29 of 30, 19 of 20
======================================  ====================  ====================

The hold padding on the inputs cost 4 ps of the top's setup margin, now set
by ``beam3_ready``. The two surviving mutants change nothing that the
specification defines at the ports; the design review record gives the rule
that would make each observable.

Correction
----------

This record took the open power and IR rows for a limit of the sign-off
command. They were not: the top's limits file gave the SRAMs' power at the
top, whose own layout holds no SRAM, and the command rightly refused it. The
limits now give that power in the lane's file alone, and the top's power and
IR checks run (``peak_power.rst`` and ``top_ir_centre.rst``).
