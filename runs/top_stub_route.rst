Top on the placeholder lane, first route
========================================

The first run of the top through detailed routing used a placeholder lane
abstract of the planned 175 x 110 um outline, with every lane port budgeted at
40% of the period and a 280 ps clock insertion delay, because the lane's own
views did not exist yet. It decided three settings of the top's flow.

Buffers over the lanes
----------------------

Repair on the global routes grew the top from 34,000 to 49,000 cells. The
router's own crosstalk cures buffered every net into or over a lane, a check
that no limit of the specification asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 9464 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 16160 buffers in 11651 nets.

The cures are now switched off in the top's router settings (see the tool
notes), and repair buffers only for slew, load, length and timing.

Hold buffers
------------

Hold repair added 3,771 buffers after the clock tree and 3,969 more on the
global routes, mostly on scan paths at the fast corner (worst -32.5 ps in
shift mode) between flops on different leaves of the tree. Plain buffers fix
about 10 ps each. The delay cells are now offered to hold repair alone, as
the specification's budget of hold buffers assumes, which took the count to
638 after the tree in the next run.

Pins at the die edge
--------------------

All 326 router violations were spacing and end-of-line faults between the
pins on the die edge and the supply via stacks of the outermost row rails,
which ran along the edge:

.. code-block:: text

   Lef58EolKeepOut net:pix_data[86] net:VSS ... on Layer M3 (west edge)
   Metal Spacing net:scan_out[0] net:VSS (195.94, 0.00) on Layer M5 (south edge)

The rows now stop 1.08 um short of the die edge, and the next run had none of
these.

=====================================  ============  =============
Figure                                 This run      Next run
=====================================  ============  =============
Cells after global-route repair        49,253        35,799
Hold buffers, tree and global route    7,740         2,268
Router violations at the die edge      326           0
=====================================  ============  =============

Nothing in this run was extracted or signed off, and its timing rests on the
placeholder's budgets.
