Design review record
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each row
gives the failing case they showed, its severity, the fix now in the
specification (or the reason for none), and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Beats accepted just after the last beat before a boundary wait out the
       whole replay pause, about 524 cycles at O = 8 against 14.
     - The pause is decided on the edge that accepts the beat at the replay
       point, and ``pix_ready`` falls on that edge.
     - Latency assertion in every run; ``test=workload`` (O = 8, eight
       distinct offsets).
   * - DR-02
     - serious
     - A one-cycle drop of ``beam3_ready`` at O = 0 leaves link 3 one beat
       behind the others for good.
     - After any backpressure the splitter resumes only when every lane and
       every link slice is empty.
     - ``test=backpressure``: single-cycle and long drops, same-cycle check on
       all eight links afterwards.
   * - DR-03
     - serious
     - A replay that meets backpressure runs past a fixed pause, and live
       beats reach the merge while replay beats remain.
     - The replaying lane holds ``in_hold`` until its last replay beat has
       passed the merge; the splitter waits for it.
     - ``test=backpressure``: ready held low during a lane's replay.
   * - DR-04
     - serious
     - A two-entry skid shorter than the registered ready loop loses two or
       three beats when a link's ready is held low.
     - Every hop is a two-entry slice with a registered ready; the lane stall
       enable is raised one entry early for each register in its path.
     - ``test=backpressure``: held low for 1,000 cycles, toggled every cycle,
       random.
   * - DR-05
     - serious
     - A scan flop as the reset synchronizer's second stage keeps the
       handshake outputs high for two edges after reset asserts.
     - Two non-scan flops with an asynchronous reset, bypassed in test mode;
       the handshake outputs are gated by the synchronizer output.
     - ``test=resets``: each reset alone in mid-traffic, access in the first
       cycle after each.
   * - DR-06
     - serious
     - A toggle-qualified configuration makes a core reset depend on the
       parity of earlier APB writes; an APB reset loads defaults mid-stripe.
     - Level request and acknowledge; snapshot only while the splitter is
       idle; none while APB is in reset.
     - ``test=resets``: core reset after odd and even write counts, APB reset
       in mid-frame.
   * - DR-07
     - serious
     - Writing O while a lane streams its overlap loses the replay; writing P
       before O leaves P < O for some cycles.
     - Settings take effect only at a frame start; P and O share one
       register; a write giving P < O or a setting out of range returns
       ``apb_slverr``.
     - ``test=config``.
   * - DR-08
     - serious
     - MBIST started during streaming overwrites the buffers; a TAP reset
       leaves a run without an owner; an early read shows a pass.
     - Start only while no frame is in progress and every stage is empty;
       links idle during a run; ``trst_n`` aborts; records carry done and
       aborted.
     - ``test=mbist``: start while streaming, early read, injected faults;
       ``test=mbist_abort``: TAP reset and Test-Logic-Reset in mid-run;
       ``test=mbist_stop``: TAP resets on consecutive cycles around a failing
       read, core reset in mid-run, a clean run after each.
   * - DR-09
     - serious
     - With eight distinct offsets no lane delivers a row every 64 cycles over
       a whole stripe.
     - None. A lane that stored the stream during another lane's replay would
       break the fixed latency. The rate holds while the stream flows, and the
       specification states the long-run rate.
     - ``test=workload`` prints ``row_cycles`` and the long-run rate.
   * - DR-10
     - serious
     - With a checkerboard bump map the top's 1.8% share may not be reachable.
     - Dense M8 and M9 mesh; grid-only IR trial before RTL freeze.
     - Grid-only IR trial in the runs record, then sign-off ``ir`` at both
       levels: 1.57% at the top with supply straps over the lanes' centre
       lines, 0.54% in the lane (``runs/top_ir_centre.rst``).
   * - DR-11
     - serious
     - The kit's macro Liberty charges energy on every clock edge on top of
       the required macro power.
     - The flow and sign-off read copies without power groups, made at build
       time.
     - Macro Liberty copy test; sign-off ``power`` macro figures.
   * - DR-12
     - moderate
     - A stall enable raised when the output buffer is already full lets one
       more beat in.
     - The enable is raised one entry early for each register in its path.
     - ``test=backpressure`` random ready.
   * - DR-13
     - moderate
     - Macro inputs with 50 ps hold and shift hold bring hold buffers near
       10% of cell area.
     - Macro clock pins join the register tree after it is built; the line
       buffer's write mask is tied; delay cells allowed.
     - Hold-buffer area script at the first full pass.
   * - DR-14
     - moderate
     - Lockup latches were planned only at some clock changes.
     - A lockup latch at every change of clock and at each lane chain's
       entry and exit.
     - Scan check script in CI; shift simulation through every chain.
   * - DR-15
     - moderate
     - The locked cell ceilings are twice the planned sizes.
     - None; the outline is held by the 53% utilization instead.
     - Utilization script; die-area goal after RTL freeze.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - Overlap rows cut off by the frame end never get their stored share,
       and rows before the first boundary belong to no stripe.
     - Rows before the first boundary form a partial first stripe. At the
       frame end every open overlap replays the rows it captured.
     - ``test=stripes``: P = 16, O = 4, offsets 0 and 8, 18 rows.
   * - SR-2
     - serious
     - A new snapshot can change the settings of beats of the previous frame
       that are still stalled in a lane.
     - A snapshot is taken only while the splitter is idle, which needs every
       stage of the top and the lanes empty and no replay owed.
     - ``test=pause_race``: link stalled 200 cycles at a frame end while new
       settings are written.
   * - SR-3
     - serious
     - After the rasterizer idles just before a replay point, every lane
       looks idle while the beat is still in the top, so the splitter resumes
       before the replay starts.
     - The splitter records the lanes that owe a replay and waits for each
       to show ``in_hold`` high and then low, with every condition held for
       four cycles.
     - ``test=pause_race``; the protocol model.
   * - SR-4
     - serious
     - Rounding after the boundary buffer makes the two exposures of an
       overlap row differ from its dose by one.
     - Rounding precedes the ramp; the live share is an integer and the
       stored share the exact remainder.
     - Every run compares every beat with the reference model.
   * - SR-5
     - serious
     - A start that cannot begin leaves the previous run's pass readable.
     - A start command clears every record at once and shows the waiting
       state.
     - ``test=mbist``: start while streaming, then read.
   * - SR-6
     - serious
     - A release synchronizer on ``trst_n`` makes the TAP ignore the first
       two TCK edges after reset.
     - ``trst_n`` resets the TAP directly; TMS is held high while it is
       released.
     - ``test=resets`` and ``test=mbist_abort``: TMS 0, 1, 0, 0 straight
       after release reaches Shift-DR and reads IDCODE.

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The top's power and IR rows were held open as faults of the sign-off
       command, although the top's limits gave the SRAMs' power at a level
       whose layout holds no SRAM.
     - The SRAMs' power stands in the lane's limits alone, and the top counts
       each lane with the power of the lane's own run. Both rows are gone
       from the pending list, and the run records that called them tool
       faults say so.
     - ``runs/peak_power.rst``; ``runs/top_ir_centre.rst`` (the top's power
       and IR checks on the new limits); ``runs/clean_signoff_2.rst`` (both
       checks pass in the top's whole run, and the pending list is empty).
   * - R2
     - serious
     - The peak workload was never compared with MBIST, so the IR margin of
       both levels rested on an assumption.
     - Both workloads are measured at both levels over a steady window.
       MBIST is the peak (38.55 mW a lane, 320.7 mW for the block), and both
       levels' power and IR checks run on it.
     - ``runs/peak_power.rst``; ``runs/clean_signoff_2.rst`` (both levels'
       power and IR checks on the MBIST workload).
   * - R3
     - moderate
     - The drops of the two levels add, and no figure showed their sum
       against the budget.
     - ``check-targets`` adds the worst drop of each level's sign-off report
       and fails above 2.4% at peak (3% at 1.25 times peak). Its test raises
       the top's drop to 2.1% and sees the miss.
     - ``make check-targets`` on the routed levels, 2.105% at peak in
       ``runs/clean_signoff_2.rst``; ``make test-checks``.
   * - R4
     - moderate
     - ``make signoff`` had never been seen to run whole from a clean
       checkout.
     - The target builds the lane, the 1.0 top and the ECO, runs the
       sign-off command on each and every project check on the ECO, orders
       the top's synthesis after the lane's views and the ECO's edits after
       the 1.0 top, and lets the lane's run go beside the top's layout.
     - ``runs/clean_signoff_1.rst`` (the first run from a clean checkout,
       stopped at the lane's record check); ``runs/clean_signoff_2.rst``
       (the release run of 1.0: SIGNOFF PASS at both levels and every
       project check passed, from a clean checkout);
       ``runs/clean_signoff_4.rst`` (the release run of 1.1: SIGNOFF PASS
       for the lane, the 1.0 top and the ECO, every project check passed).

Hand-off review
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5
     - serious
     - The hand-off constraints sourced a file of the sign-off installation,
       which a chip team does not have.
     - Every mode and corner of both levels gets a constraint file with
       plain values, written from a timing session on the final layout,
       with the derivation stated in the integration notes.
     - ``make handoff-constraints``: each file read back without the
       sign-off installation gives the original's slack at every endpoint
       and port within 0.01 ps; ``make test-handoff``. Both passed in the
       release run (``runs/clean_signoff_2.rst``).
   * - R6
     - serious
     - The chip had no abstract or timing model of ``pss_top`` to place and
       time the block.
     - A LEF of the block with its pins on their edges, its M9 supply pins
       and the return-bus tracks left open, and a Liberty model for each
       corner, each written in a session of its own.
     - ``make handoff-abstract`` and ``make handoff-models``: the model's
       port slacks match the netlist's within 2 ps at every port and
       corner; ``make test-handoff``. Both passed in the release run.
   * - R7
     - serious
     - No simulation ran MBIST with every final netlist in place.
     - The top's final netlist with the eight lanes' final netlists runs the
       BIST through the TAP alone, clean and with one planted stuck cell.
     - ``make check-mbist-netlist`` in ``make signoff``;
       ``make test-sim-mbist``. Both passed in the release run.
   * - R8
     - moderate
     - The integration notes that the requirements list were missing.
     - ``doc/integration.rst``.
     - Read against the requirements' hand-off list.

Release 1.1 review
------------------

The plan of release 1.1 (the link refusal record as an ECO of the routed top,
with spare cells and corrected hand-off views) was reviewed against the
requirements, the interface description and the sign-off command's notes on
ECOs, by working concrete cases through it. The release review of 1.0 added
findings R9 to R13.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A ``[frozen]`` table whose ``except`` names only the new flops fails
       on the spare flops, on the swept gates of replaced cones and on any
       resized start cell that the legalizer shifts.
     - The ``except`` list names the new flops, the spare cells and the new
       clock leaf buffers. The changed registers are patched in place (old D
       XOR a synthesized delta), so no start cell is removed. Repairs hold
       every start cell and net, so no start cell is resized or moved, and
       goals bound the cells added, removed and moved and the nets rerouted.
     - The ECO's sign-off runs (``runs/top_eco_signoff.rst``): frozen passed
       on every layout, on the final one with no removal and 99 clock-tree
       changes named under except.
   * - E2
     - serious
     - The project's BIST simulation and the hand-off TAP check held the 1.0
       IDCODE and read ``rtl/``, so on 1.1 they fail or hand off the 1.0 TAP
       table.
     - Both take the package and RTL of the level they check
       (``CHECK_LEVEL=eco``, ``HANDOFF_RTL``), and the BIST simulation reads
       IDCODE from the package.
     - ``make test-sim-mbist`` (the other release's package fails with an
       IDCODE miss) and ``make test-handoff`` (a 1.0 IDCODE against the 1.1
       interface description fails). On 1.1's final layout the block BIST
       reads IDCODE 0x2505_3001 and ``make handoff`` hands off the TAP table
       of the patched RTL.
   * - E3
     - serious
     - New loads on ``beamK_ready`` and an ECO placer without regions can
       pull a refusal flop far from its link and break the +16.0 ps setup
       slack of the beam ready paths.
     - The refusal is registered beside each link register, placed there
       explicitly, and carried west through registers only. Each beam ready
       input is read through a buffer of its own at its pin.
     - The slack tables of the ECO records (``runs/top_eco.rst``,
       ``runs/top_eco_mend.rst``, ``runs/top_eco_start_nets.rst``,
       ``runs/top_eco_status_reset.rst``): on the current layout the beam
       ready paths read +18.0 ps at the slow corner at the flow's
       extraction, against +17.8 ps on the 1.0 top. Earlier layouts lost
       1.3 ps (the second with the status word's reset mend), 5.1 ps (the
       first with it), 4.2 ps (the layout before it), 7.2 ps (the first
       layout with the MBIST edge mend) and 5.6 ps (the layout before
       that). On an
       earlier layout
       1.2 ps of the loss came from the tap's pin and the rest from a later
       clock arrival at the port budget's reference register. Met on the
       current layout at the flow's extraction; the margin moved by up to
       7.2 ps between layouts.
   * - E4
     - serious
     - A record taken only with completed frames never shows the stall that
       keeps a frame from completing, and the writer's recovery by core
       reset would clear it unseen.
     - LINKS bits 15:8 show each link's refusal live.
     - The bench case of a stall that lasts past the end of a frame.
   * - E5
     - serious
     - The ECO's design file names patched files that exist only after make
       applies the patch, so CI from a clean checkout fails on
       ``pss_top_eco``.
     - ``make eco-patch`` runs ahead of every CI step that reads
       ``pss_top_eco``.
     - CI (``ci-bench-eco``, ``ci-early-eco``), which passed from a clean
       clone of commit 7489b9a.
   * - R9
     - moderate
     - The Liberty area of the timing models was the cells' area (top
       5,459 um2 against an outline of 219,077 um2, lane 9,389.9 um2 against
       18,586.6 um2), so a chip tool budgeting area from Liberty sees a block
       a fortieth of its size.
     - Every handed-off Liberty carries the outline as its area.
     - ``make handoff`` compares each Liberty's area with its LEF's size;
       ``make test-handoff`` (a Liberty with the cells' area fails). Both
       passed on 1.0's layout and on 1.1's final layout (commit 0090b89, 15
       Liberty files within 0.01 um2 of their abstract's outline).
   * - R10
     - moderate
     - The block's timing model covered mode func only, so the chip had no
       model of the block in scan shift, capture or MBIST.
     - A model for every mode and corner, each compared with the block's
       timing in that mode at every port.
     - ``make handoff-models``: 12 models within 2 ps of the netlist on
       1.0's layout, and on 1.1's final layout (commit 0090b89, largest
       difference 0.18 ps, at ``rst_n`` in shift at the slow corner).
   * - R11
     - moderate
     - Neither level carried spare cells, so any change after tapeout needs
       new base layers.
     - The ECO places 160 spare cells in eight groups of the top. The lanes
       carry none, which stays open.
     - The ECO's sign-off runs (structure passed with the spares, 7 of 7, on
       every layout); the spare list in the integration notes.
   * - R12
     - minor
     - ``runs/signoff.csv`` held the top's cell area and wire length from
       before the centre-line straps.
     - A run with ``--record`` of each final layout, with the file committed.
     - The ECO's whole run with ``--record`` on its final layout (commit
       0090b89, ``runs/top_eco_signoff.rst``, section "Final layout"), whose
       figures ``runs/signoff.csv`` now holds. The lane's layout is that of
       1.0, and its rows stand as the release run of 1.0 recorded them; its
       run in the same build passed the record check against them.
   * - R13
     - moderate
     - The command's DRC deck and its mutants were judged on one draw only:
       40 of the lane's 198 windows and 453 of the top's 2,262.
     - Runs of ``drc`` and ``mutants`` with seeds 1, 2 and 3 at both levels.
     - ``runs/drc_seeds.rst``: the lane's three draws ran; the top's have
       not run on the ECO's final layout and are open. The final layout's
       whole run drew the default windows (453 of 2,262) with no violation.

Mutants the bench cannot catch
------------------------------

The bench answers every surviving mutant of the mutation check with a test
where a port shows the change. The mutants below change nothing that the
specification defines at the ports, so they survive every run. Each row gives
the rule that would make the change observable.

.. list-table::
   :header-rows: 1
   :widths: 8 26 36 30

   * - Level
     - Change
     - Why no port shows it
     - Rule that would show it
   * - Lane
     - A rising ``bist_run`` no longer clears the records, only
       ``bist_clear`` does.
     - The MBIST controller pulses ``bist_clear`` when the start command
       arrives and raises ``bist_run`` at least 8 cycles later. No engine
       runs in between, so the records are already clear.
     - A lane port rule that a rising ``bist_run`` clears every record,
       checked by a bench that drives a lane alone.
   * - Lane
     - The registered ``bist_run`` of the lane, or the compare register of a
       checker, loses its reset.
     - The lane takes its reset from the core synchronizer, which holds it
       low for at least two clock edges, and the second edge clears what the
       first left. Test mode bypasses the synchronizer, but no MBIST run is
       defined there.
     - A lane port rule that one cycle of ``rst_n`` low returns the lane to
       reset, checked by a bench that drives a lane alone.
   * - Top
     - The core reset synchronizer releases one cycle early.
     - Every event after the release that reaches a port passes the snapshot
       handshake through ``pclk`` or a command through ``tck``, and the
       specification gives that delay only as about 40 core cycles.
     - The exact number of ``clk`` edges from the release of ``rst_n`` to the
       rise of the snapshot request, and the handshake's delay in edges of
       both clocks, so that the bench can predict the cycle in which
       ``pix_ready`` rises for each phase of ``pclk``.
   * - Top
     - The core copies the shadow in every cycle in which it sees the
       acknowledge, not only while it requests.
     - The shadow changes only while the request is high and the acknowledge
       low, so every further copy loads the same values. After a core reset
       that meets a high acknowledge the snapshot holds the last shadow
       instead of the reset values until the next handshake, but no beat
       passes the lanes in that time.
     - None at the ports. The lanes' settings inputs would have to be
       observable, or the beam data defined while valid is low.
   * - Top, 1.1
     - Stage 2 of a live-bit synchronizer (``g_live[4]``) loses its reset.
     - The APB domain stays in reset for two ``pclk`` edges after
       ``presetn`` rises, and stage 2 takes stage 1's reset value on the
       first of them, so no read after release can see the difference, even
       with the link stalled across the reset.
     - None at the ports while the APB reset synchronizer holds the domain
       for two edges.
   * - Lane
     - Pair 1's write enable of the boundary buffer is held high.
     - Every capture also writes bank 0, pair 1 at the capture address. In
       bank 0 the odd beat overwrites that address on the next capture, and
       the extra writes during bank 1 captures land in cells that are
       rewritten before any replay reads them.
     - None at the ports.
   * - Lane
     - The ramp stage's ``out_valid`` loses its reset.
     - The core synchronizer holds reset for at least two edges, and the
       first clears what feeds the second.
     - A lane port rule that one cycle of ``rst_n`` low resets the lane,
       checked by a bench that drives a lane alone.
   * - Lane
     - The output slice's ``main_free`` ignores ``main_valid``.
     - Only while lane 0's own link refuses, a beat that reaches an empty
       slice waits one cycle in the skid entry. Nothing is lost or
       reordered, and beats behind a refusal are exempt from the latency.
     - A bound on when a refusing link presents its held beats.
   * - Lane
     - The line buffer's read enable is held high in function mode.
     - The extra reads fall in cycles whose data nothing captures.
     - None at the ports.
   * - Lane
     - The input slice's ``empty`` ignores its register.
     - ``out_idle`` can rise for one cycle while one beat sits in the input
       register, and the splitter needs four drained cycles in a row.
     - A lane rule that ``out_idle`` is low while the lane holds a beat.
   * - Lane
     - The 256-word March's finished flag becomes a one-cycle pulse.
     - The 64-word March always ends first, so ``bist_done`` rises in the
       same cycle. The mutant is equivalent, but the proof needs an
       invariant over thousands of cycles.
     - None, equivalent.
