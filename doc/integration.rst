Honiara-pss integration notes
=============================

``pss_top`` is a hardened block of 773.5 by 283.2 um in ASAP7. It holds eight
hardened lanes (``pss_lane``, 172.1 by 108.0 um, ten SRAM macros each) and the
top's own logic, and runs at 1.1 GHz. These notes give you what you need to
place, supply, time and test the block in a chip. The port behaviour is in the
interface description, and the design itself in the specification.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner. Every
signal pin lies on the die edge named below, on M4 or M5.

======  ==================================================================  ======
Edge    Pins                                                                Count
======  ==================================================================  ======
West    ``pix_valid``, ``pix_data[127:0]``, ``pix_ready``                   130
East    ``beamK_valid``, ``beamK_data[127:0]``, ``beamK_ready``, K = 0..7   1,040
South   Clocks, resets, APB, TAP, ``test_mode``, ``scan_en``, scan ports    269
======  ==================================================================  ======

Inside, lanes 0 to 3 form the south row and lanes 4 to 7 the north row, with a
12 um channel between the rows. Every port of the block is registered or
buffered next to its pin.

Layers and the return bus
-------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh
alone. M7 runs north to south. Every third M7 track over the whole block is
reserved for the chip's beam-data return bus: the block places no metal on
these tracks, and its abstract leaves them open by one M7 spacing on each
side, with every other M7 track obstructed. You can route the return bus on
these 4,029 tracks straight across the block. M1 to M6 and M8 are obstructed
over the whole block, and M9 outside the supply pins.

Supply
------

The block has one supply, VDD at 0.70 V, and its ground VSS. Both come out
as pins on the M9 straps of the mesh, which run north to south, 1.5 um wide
on a 5 um pair pitch, and cross the M8 straps of the same pitch. The block
was analysed with bumps on a 50 um grid over its whole area, VDD and VSS in a
checkerboard, 16 columns by 6 rows with the first bump at (11.748, 16.615) um
and a 20 um pad. Each bump feeds the M9 straps of its net under its pad. If
your bump map differs, the block's drop figures below do not hold until you
repeat the top's IR analysis with your map.

Clocks
------

=======  =======  =============================  ========================================
Clock    Port     Period                         Domain
=======  =======  =============================  ========================================
clk      clk      909 ps (10 ns in scan shift)   Splitter, lanes, links, MBIST, snapshot
pclk     pclk     10 ns                          APB register file
tck      tck      40 ns                          TAP
=======  =======  =============================  ========================================

The three clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block. Each clock drives its own tree from
its pin. Clock insertion delay and the port budgets are in `Timing`_.

Resets and their order
----------------------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous. Each
enters its domain at once and leaves it through a two-flop synchronizer on its
own clock, so you can release them at any time while their clocks run.
``trst_n`` resets the TAP directly. Hold ``tms`` high while you release
``trst_n``.

At power-up, assert all three with every clock running and hold them for at
least 20 cycles of the slowest clock you run. No release order is required;
the testbench releases ``trst_n``, then ``presetn``, then ``rst_n``. After the
core reset, ``pix_ready`` rises only once the APB side has delivered a
snapshot with the enable set, 11 to 71 core cycles after the release of
``rst_n`` (the interface description gives the cases under Resets). Each
reset alone has the effect that the interface description gives.

Modes
-----

=========  ==============  ===========  ===================================================
Mode       ``test_mode``   ``scan_en``  Use
=========  ==============  ===========  ===================================================
func       0               0            Streaming, with APB and TAP live
mbist      0               0            Memory BIST through the TAP. The macros leave the
                                        data path only while a run runs
shift      1               1            Scan shift at 10 ns on ``clk`` and ``pclk``
capture    1               0            Scan capture at speed on ``clk``, with ``rst_n`` = 1
                                        and ``presetn`` = 1 as a required test constraint
=========  ==============  ===========  ===================================================

In test mode the reset synchronizers are bypassed and every clock gate is
open. ``rst_n`` and ``presetn`` act as scanned data in shift only. At-speed
capture is timed with both held at 1, because the reset path does not meet
909 ps, so set up your ATPG to hold them at 1 from launch to capture. A
pattern that toggles a reset between launch and capture can fail good parts.
The mode settings in ``pss_top_scan_chains.csv`` say the same.

Scan
----

The block has 88 scan chains from ``scan_in[87:0]`` to ``scan_out[87:0]``.
Chain ``9*k + j`` is chain ``j`` of lane ``k`` (407 or 408 flip-flops), and
chains 72 to 87 are the top's: 375 to 418 flip-flops in release 1.1, whose
51 new flip-flops joined the chains of their clocks, and 375 or 376 in 1.0.
Every chain has a lockup latch at each change of clock and at each lane
boundary, and the data inverts at every flip-flop, because the kit's scan
flip-flops have only an inverting output.
``pss_top_scan.def`` and ``pss_lane_scan.def`` give the chains as DEF
SCANCHAINS sections, and ``pss_top_scan_chains.csv`` lists each chain with
its ports, length, clock domains, lockup latches and the mode settings.

Memory BIST
-----------

Every macro is tested through the TAP alone, in mode mbist:

1. Reset the TAP (``trst_n``, or five TCK cycles with ``tms`` high).
2. Load the instruction MBIST_CMD (1000) and shift the 8-bit data register
   with start = 1 and any select. All 80 macros run the 17N March with the
   solid and then the checkerboard background in parallel, in 8,715 core
   cycles. If a frame is in progress, the run waits for its end, and no new
   frame starts until the run has ended.
3. Poll: shift MBIST_CMD with start = 0 and a select, idle at least 8 TCK
   cycles in Run-Test/Idle, then load MBIST_RESULT (1001) and shift out its
   48 bits. The state reads 3 when the run is done, and bit 27 shows whether
   every record of every lane passed.
4. Read each macro's record with its select (lane in bits 6:4, macro in 3:0).
   A failing record gives the first failing address and its lowest failing
   bit.

The TAP instruction table is in ``pss_top_tap.csv``, and the response fields
in the interface description.

Timing
------

The timing model of the block is one Liberty file for each mode and corner,
``pss_top_MODE_CORNER.lib``, with the four modes of `Modes`_ and the corners
slow (SS 0.63 V 100 C), typical (TT) and fast (FF). Time each of your modes
with the block's model of that mode. Each file was written in a session of its
own, with that mode's constraints and that corner's libraries alone, from the
final netlist with the lanes' timing views and that corner's sign-off
parasitics. Its port slacks match the netlist's within 2 ps at every port, in
a separate session with the same clocks, port delays and loads. Apply your
cell-delay derate (5% on this block's sign-off) to the model's instance, as
the block did for its lanes.

The block's constraints cut the scan ports in func, capture and mbist, but a
model cannot carry that cut, so the models of those modes time the scan ports
at the mode's clock. Cut them in your constraints of those modes. The shift
model times them at the 10 ns shift clock, as the block's sign-off does.

The ``area`` of the block's models and of the lane's timing views is the die
outline of the abstract (773.496 by 283.230 um, 219,077.272 um2, for the
block), not the area of the cells inside it.

The port budgets, as a share of the clock period outside the block, are:

============================  ==============  ===========================================
Ports                         Clock           Time outside the block
============================  ==============  ===========================================
``pix_*``                     clk             410 ps of 909 ps
``beam*``                     clk             365 ps of 909 ps
``apb_*``                     pclk            50% of the period
``tms``, ``tdi``, ``tdo*``    tck             40% of the period
``scan_in*``, ``scan_out*``   clk (shift)     20% of the 10 ns shift period
============================  ==============  ===========================================

The block counts each budget from the mean clock arrival at its registers.
The stand-alone constraint files ``pss_top_MODE_CORNER.sdc`` and
``pss_lane_MODE_CORNER.sdc`` give every clock, port delay, case setting and
exception as a plain value and source nothing. Each was written for one mode
and one corner from a timing session on the final layout with that corner's
sign-off parasitics, after the block's own constraints were read there. The
written files count each budget from the block's clock port instead: an input
delay is the budget plus the clock arrival at the reference register (the
register nearest the mean arrival of the port's clock), late for ``-max`` and
early for ``-min``. An output delay is the budget less the capture clock
arrival at that register, early for ``-max`` and late for ``-min``, and less
the common-path credit that its worst path shares with the register's clock.
Each file's header names the register and its two arrivals. Read without the
sign-off installation, every file gives the block's own setup and hold slack
at every endpoint and port within 0.01 ps.

Power
-----

Peak power is set by MBIST on every macro. Both workloads were measured with
the sign-off command at the typical corner:

====================  ===========  ==========  ========================================
Workload              Block        Each lane   Top's own logic and clock
====================  ===========  ==========  ========================================
MBIST, all macros     320.7 mW     38.55 mW    12.3 mW
Checkerboard stream   286.7 mW     34.28 mW    12.4 mW
====================  ===========  ==========  ========================================

The SRAMs count with 3.0 mW for each 256x64 macro and 2.0 mW for each 64x64
macro. Static IR drop at that peak is given in the README's targets table for
each level, with their sum against the 2.4% budget at peak.

Spare cells
-----------

Release 1.1 carries spare cells in the top, so that a later change of about
its own size (a few dozen flip-flops and a few hundred gates) can be made in
the metal layers alone. There are eight groups of 20 cells, placed in free
rows where the top's logic lies, with every input tied low: each five spares
share one tie-low cell. A group is placed at the mean place of its units'
cells, or at their cell nearest to it where no cell lies within 40 um, as for
the snapshot and the MBIST controller, which lie 400 um apart. The flip-flops' clock pins sit on the core clock tree,
on a leaf whose buffer lies within 40 um and which holds fewer than the tree's
24 sinks, or else on a leaf buffer that the ECO added for them
(``eco_clkbuf_N``, at the same depth of the tree as its neighbours). Their
outputs are open. The spares are in no scan chain, because they hold nothing
that a test reads, and they carry dont_touch in the database.

=============  ==========================================  ==================================
Group          Where                                       Cells
=============  ==========================================  ==================================
links_north    east column, links 4 to 7                   6 DFFHQNx1, 3 NAND2x1, 3 NOR2x1,
links_south    east column, links 0 to 3                   2 INVx1, 2 AOI22x1, 2 OAI22x1,
splitter       splitter, west of the lanes                 1 XOR2x1, 1 BUFx2 in each group
apb            APB register file
tap            TAP
snapshot       east end of the snapshot, toward the MBIST
               controller
channel_west   transport registers of lanes 0 to 3
channel_east   transport registers of lanes 4 to 7
=============  ==========================================  ==================================

Each spare's instance name is ``spare_GROUP_N`` and its tie ``spare_GROUP_tie_K``
(spares 5K to 5K+4).
The lanes carry no spare cells.

Views and how to rebuild them
-----------------------------

``make signoff`` builds the lane, the 1.0 top and the 1.1 ECO from this
repository and runs the sign-off command on each, and ``make handoff`` then
writes every view into ``build/handoff``:

===================================  =============================================
File                                 Content
===================================  =============================================
``pss_top.gds``                      The block, lanes merged in
``pss_lane.gds``                     One lane
``pss_top.lef``, ``pss_lane.lef``    Abstracts
``pss_top_MODE_CORNER.lib``          Timing model of the block
``pss_lane_CORNER.lib``              Timing view of a lane
``pss_top.v``, ``pss_lane.v``        Final netlists
``LEVEL_SS.spef`` and so on          Sign-off parasitics of each level and corner
``LEVEL_MODE_CORNER.sdc``            Stand-alone constraints
``pss_top_scan.def`` and the CSV     Scan chains
``pss_top_tap.csv``                  TAP instructions
===================================  =============================================

The three parasitics files of a level hold the same extraction, because the
kit has one set of RC rules for every corner; the corners differ in their
cell libraries. ``make handoff`` checks each view as it writes it: the
abstract against the final layout, each timing model against the netlist at
every port, the area of every Liberty file against the outline in the abstract
of its cell, each constraint file read back without the sign-off installation,
the scan chains against the netlists and the TAP table against the RTL and
the interface description.

``make handoff`` hands off release 1.1, whose top is the ECO of the 1.0 top:
its layout in ``build/pss_top_eco``, its sign-off run ``pss_top_eco`` and its
patched RTL in ``build/eco/rtl``. To hand off release 1.0 instead, name that
level in make variables. Give the interface description of release 1.0 as
well, because the TAP table is held to the IDCODE that the description
states:

.. code-block:: text

   git show 07a3406:doc/interface.rst > build/interface_1_0.rst
   make handoff HANDOFF_TOP=build/pss_top HANDOFF_TOP_SIGNOFF=pss_top HANDOFF_RTL=rtl \
     HANDOFF_TOP_DEPS=top HANDOFF_INTERFACE=build/interface_1_0.rst

Estimates
---------

- The SRAM macros have typical timing views only. Every path through a macro
  is timed with these at all corners, with a 10% cell-delay derate instead of
  5%, so the slow and fast figures of those paths are estimates.
- The SRAMs' power is the fixed figure above plus their Liberty's, not a
  measured one.
- Power is taken from a simulation without cell delays, so glitch power is
  left out.
