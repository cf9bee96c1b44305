Project checks
==============

The sign-off command judges the function, logic, timing and layout of each
level on its own. Five short scripts measure what it leaves to the project: a
scan shift through every chain, a four-state simulation of reset, a memory BIST
run of the whole block on its final netlists, timing of the top and its lanes
flat, and the layout targets that no check of the command holds, with the sum
of both levels' supply drops. Each script prints its figures as it runs and ends with a PASS or FAIL
line. It exits non-zero on a miss, and also when an input is missing, a report
cannot be read, the tool crashes or a run takes too long.

===========================  ========================  ================================================
Check                        Target                    Limits
===========================  ========================  ================================================
Scan shift simulation        ``check-scan-shift``      No chain over 480 flip-flops, a lane's chains
                                                       within 8 of each other, every bit arrives after
                                                       exactly the chain's length, a lockup latch at
                                                       every change of clock or partition
Four-state reset             ``check-reset-x``         No control output unknown once reset is applied
Block BIST on the netlists   ``check-mbist-netlist``   All 80 macros pass within 20,000 core cycles,
                                                       and a planted stuck cell fails its macro alone
Flat timing                  ``check-flat-timing``     Setup and hold slack not negative in every mode
                                                       at both corners, clock skew within 100 ps
Layout targets               ``check-targets``         Lane utilization 53%, channels between lanes at
                                                       most 12 um, hold buffers under 10% of cell area,
                                                       SLVT at most 35% of cells, top pins on their
                                                       edges, every third M7 track kept free, the two
                                                       levels' worst drops at most 2.4% together
===========================  ========================  ================================================

The make targets are defined in ``scripts/checks.mk`` and
``scripts/mbist.mk``. The scan, reset and BIST checks and the layout targets
read the stages named by ``CHECK_LANE_STAGE`` and ``CHECK_TOP_STAGE``
(``place`` until the levels are routed), for example::

   make check-scan-shift CHECK_LANE_STAGE=route CHECK_TOP_STAGE=route

Every run leaves its bench, inputs and logs in ``build/checks/``.

The checks read release 1.0 unless you set ``CHECK_LEVEL``. Release 1.1 is the
ECO of the routed 1.0 top and keeps the 1.0 lane. You check it with
``CHECK_LEVEL=eco`` (``frozen``, the default, names release 1.0)::

   make check-mbist-netlist test-sim-mbist CHECK_LEVEL=eco

The setting selects the top's layout, sign-off run, RTL and packages of the
release. Its top exists only as a final layout, so ``CHECK_LEVEL=eco`` reads
the ``finish`` stage of both levels unless you name other stages, and make
writes the patched sources (``make eco-patch``) before a check reads them.

================  ==========================  ===============================  ======================================
Input             Read by                     Release 1.0 (default)            Release 1.1 (``CHECK_LEVEL=eco``)
================  ==========================  ===============================  ======================================
Top layout        Scan, reset, BIST, targets  ``build/pss_top/STAGE/pss_top``  ``build/pss_top_eco/STAGE/pss_top``
Top sign-off run  Flat timing, summed drop    ``build/signoff/pss_top``        ``build/signoff/pss_top_eco``
Top RTL           Reset (RTL run)             ``top_RTL``                      ``top_eco_RTL``
Design package    Reset (RTL run), BIST       ``rtl/pss_pkg.sv``               ``build/eco/src/rtl/pss_pkg.sv``
Reference model   BIST                        ``model/pss_ref_pkg.sv``         ``build/eco/src/model/pss_ref_pkg.sv``
Results           Every check                 ``build/checks``                 ``build/checks/eco``
================  ==========================  ===============================  ======================================

Both releases read the lane's layout in ``build/pss_lane``, its sign-off run in
``build/signoff/pss_lane``, its RTL (``lane_RTL``) and the cell models in
``build/checks/cells``. The reset check's RTL run compiles the release's
package ahead of the lane's RTL and the rest of the release's top RTL.
``FLAT_TOP`` and ``FLAT_LANE`` still override the sign-off folders.

Scan shift simulation
---------------------

The script traces each chain in the netlist from its ``scan_in`` port, through
buffers, inverters and lockup latches, to the ``scan_out`` port of the same
index. It counts the flip-flops and the inversions on the way. Each scan
flip-flop of the kit has only ``QN``, so the data inverts at every flip-flop.
It then simulates the netlist in shift mode (``test_mode`` and ``scan_en`` at
1, ``clk`` and ``pclk`` in phase at 10 ns, ``trst_n`` low and the other resets
inactive). Each chain gets its own pattern of alternating bits, a walking one,
a walking zero and a pseudo-random tail. A bit is applied in the high phase of
the clock and sampled in the low phase, clear of the edges of both lockup
latches. The check passes a chain when its output repeats its input, inverted
where the trace says so, exactly the traced number of cycles later. It prints
each chain's length and where the pattern was seen to arrive.

At the top the lanes' netlists are read with the top's netlist, and the chains
are grouped by the lane that holds their flip-flops. The limit of 8 between
chains applies within each lane. The top's own chains are held to 480 only.
The trace also follows each register's clock back to its port. It requires a
lockup latch between two flip-flops of different clocks, and between a lane's
first or last flip-flop and the chain's port, because the simulation shifts
every clock in phase and would not notice a missing one.

The cells are simulated from models that ``scripts/sim_cells.py`` writes from
the kit's Liberty into ``build/checks/cells/``. Flip-flops and latches update
after every clock edge of a time step has settled, so a clock tree without
delays cannot race the data. The macros are the testbench's models.

The check leaves out the timing of the shift paths, which the sign-off command
times in shift mode, and capture.

Four-state reset
----------------

The script simulates a level in four states from an unknown start. Every reset
is asserted from time zero while every clock runs (``clk`` at 909 ps, ``pclk``
at 10 ns, ``tck`` at 40 ns). The inputs are idle: valids low, beam readies
high and ``tms`` high. The resets are held for 20 cycles of the slowest clock,
and at least 200 core cycles, then released apart from any clock edge. The
control outputs are sampled at every falling edge of the fastest clock, once
the time step has settled, from 8 cycles of the slowest clock into reset until
50 cycles of it after release.

=========  ====================================================================
Level      Control outputs
=========  ====================================================================
pss_top    ``pix_ready``, ``beam0_valid`` to ``beam7_valid``, ``apb_ready``,
           ``apb_slverr``, ``tdo_en``
pss_lane   ``in_hold``, ``out_valid``, ``out_idle``, ``bist_done``
=========  ====================================================================

``check-reset-x`` runs the RTL and the netlist of each level. The first unknown
sample of each output is reported, and whether it came in reset or after
release. The check does not test the effect of each reset alone, or traffic
around a reset, which the testbench covers.

Block BIST on the netlists
--------------------------

The script simulates the top's final netlist with the eight lanes' final
netlists and the testbench's macro models, driven through the TAP alone.
``test_mode`` and ``scan_en`` stay low, the pixel link and APB stay idle and the
beam readies high. The bench reads IDCODE, which must equal ``IDCODE_VALUE`` in
the design package that the script is given, then sends one MBIST_CMD start that
runs the 17N March with the solid and checkerboard backgrounds on all 80 macros
at once. It polls until the run is done and reads all 80 records through
MBIST_RESULT. Each record must answer its own select with the state done and
equal the record that the reference model gives, and the run must end within
20,000 core cycles. A second run plants a stuck-at-1 cell in lane 5, macro 7
(address 156, bit 37). That macro alone must fail, with that first failing
address and bit, and the other 79 must pass.

The clock runs at 909 ps and ``pclk`` at 10 ns. TCK runs at 4 ns, ten times
the constrained rate, which the cells' zero delays allow, and the bench still
idles the TAP for the interface's eight TCK cycles after every command. The
check does not time the BIST paths, which the sign-off command times in the
``mbist`` mode. Aborts, reads during a run and starts during a frame are left to
the testbench. Both runs take the expected records from the same reference
model as the testbench, so the check proves the controller, the record path,
the TAP and the macro numbering on the netlists, not the fault model.

Flat timing
-----------

The script times ``pss_top`` with its eight lanes as netlists. It reads each
level's final netlist and extracted parasitics as the sign-off command left
them (``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` below
``build/signoff/pss_top`` and ``build/signoff/pss_lane``), and each lane's
parasitics for its own instance. Set ``FLAT_TOP`` and ``FLAT_LANE`` to read
another folder. Every mode of the top's constraints is timed at the slow and
the fast corner, one session each, with clocks propagated and the port budgets
counted from the mean clock arrival, as the sign-off command does. Here the
mean is taken over every register of the block, the lanes' included, so the
core clock's inputs start earlier than in the top's own sign-off, which counts
only the top's registers. The top's ECO stage repairs their hold for that.

Each session reports setup WNS and TNS, hold WNS, and the spread of clock
arrival over the registers of both levels. A register's arrival is taken
midway between its early and late arrival, and macros and clock gates are left
out. That spread must stay within 100 ps for every clock. A session also fails
when a loaded net that is not held constant has no parasitics, which shows a
lane's parasitics read against the wrong netlist. The worst paths, the clock
latencies and the path skews are kept beside each session's log.

The flat run adds the paths across the lane boundary to what each level's own
sign-off covers. It does not repeat slew, capacitance or clock slew checks, and
it counts coupling capacitance as ground.

Layout targets
--------------

``check-targets`` reads the lane's floorplan and final DEF and the top's final
DEF with their LEF views.

============================  ==================================================================
Figure                        How it is measured
============================  ==================================================================
Lane utilization              Cells, taps and macros over the core at the floorplan, where the
                              outline was set. It must lie within 0.5 of 53%, and the core of the
                              final lane must equal it. The final figure is printed too.
Channels between lanes        The gap between each lane and its nearest facing lane to the east and
                              to the north
Hold buffers                  Area of the cells named ``hold<N>`` by the timing repair, over the
                              area of all logic cells (no taps, fillers, decaps or macros), for each
                              level and for the block of eight lanes and the top
SLVT share                    Logic cells whose name ends in ``_SL``, over all logic cells, for
                              each level and for the block
Top pin sides                 Each signal pin's nearest die edge: ``pix_*`` west, ``beam*`` east,
                              every other pin south
Reserved M7 tracks            One in every three M7 tracks must be blocked over the whole height
                              of the top, and no signal wire, supply wire or via may overlap a
                              blocked track

Summed supply drop            The worst drop of each level's ``ir`` check in its sign-off report,
                              both at the peak workload. Their sum must stay within 2.4%, which
                              is 3% at 1.25 times the peak. A report whose power or ir check did
                              not pass fails the check.
============================  ==================================================================

The two levels' drops add, because a lane's cells see its own grid's drop on
top of the drop from the bumps to the lane's supply pins. The sum is measured
on routed levels only, from ``build/signoff/pss_lane`` and
``build/signoff/pss_top`` (``FLAT_LANE`` and ``FLAT_TOP``).

A hold buffer that you insert by hand must be named ``hold<N>`` too, or it is
not counted. Routing is required in the final DEFs once both stages are past
the clock tree. The lane's pin sides, pin and routing layers, macro placement
and scan chains are held by the floorplan check, and the top's layer limit by
the sign-off command, so this check does not repeat them.

Tests
-----

``make test-checks`` shows each script failing on a bad input, and that the
fault is not reported on the design as built.

===================  ============================================================================
Script               Bad inputs
===================  ============================================================================
Scan shift           A scan flip-flop with ``SE`` tied low, a chain cut at a flip-flop's ``SI``, and
                     a top lockup latch replaced by a buffer
Four-state reset     The lane's reset taken from its blocks in the RTL, and from every load of
                     ``rst_n`` in the netlist
Block BIST           One macro's chip select tied low in the lane netlist, the lane netlist left
                     out, a simulation time-out, the other release's packages, whose IDCODE
                     differs, a design package without ``IDCODE_VALUE``, and a simulator crash
Flat timing          Placed levels without a clock tree (skew), a missing parasitics file, and
                     lane parasitics cut to their first 1,000 nets
Layout targets       A wider lane core, SLVT cells swapped in, cells named as hold buffers, a lane
                     moved east, a pixel pin on the south edge, a reserved track freed, and a
                     supply shape on a reserved track, and a top report whose drop is raised to
                     2.1%
===================  ============================================================================

The flat timing test estimates both levels' parasitics from their placement
and writes their netlists from the same databases, in ``build/checks/``.

``make test-sim-mbist`` runs on the netlists and packages of the release under
check. The tests of the other four scripts plant their faults in the 1.0
layouts at either setting of ``CHECK_LEVEL``, because they show how each script
fails, not how a release passes.

Status
------

Every check passed on the final stages of both levels in the release run
from a clean checkout (``runs/clean_signoff_2.rst``), after both levels had
passed their sign-off runs: the layout targets with a summed drop of 2.105%
at peak, flat timing on the sign-off parasitics of all nine netlists (setup
+30.2 ps, hold +9.9 ps, clock spread 54.2 ps), scan shift through all 88
chains, the reset check with 12 top and 4 lane control outputs known, and the
block BIST on the final netlists in 8,715 core cycles. Every test of the
checks failed on its bad inputs in the same run.
