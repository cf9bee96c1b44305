Honiara-pss specification
=========================

The pass-shift stripe splitter takes one pattern stream from the rasterizer
and turns it into eight beam-data streams, one for each exposure pass of the
writer. Each pass resamples the pattern onto its own sub-pixel shifted grid,
cuts it into stripes at its own row offset, and ramps the dose across the rows
that two neighbouring stripes share. The block is built in ASAP7 at 1.1 GHz as
eight identical hardened lane partitions (``pss_lane``, instances ``u_lane0``
to ``u_lane7``) and a top level (``pss_top``) that holds the splitter, the link
registers, the APB register file, the TAP and the MBIST controller.

This document is the specification. The interface seen at the ports and
registers is in the interface description, and the review findings with their
tests are in the design review record.

Data
----

A beat is 128 bits and holds sixteen 8-bit dose pixels, and the lane
resamples a whole beat a cycle (``RESAMPLER_COLUMNS`` = 16). The plan allowed
8 columns as well, to come near 26,000 instances a lane. The first synthesis
gave 19,148 cells a lane at 16 columns, so halving the resampler would only
move the lane further from that size and halve its row rate; 8 columns are
not built. Pixel ``i`` of a beat
is ``data[8*i+7:8*i]``, and pixel ``i`` of beat ``j`` is pixel ``16*j+i`` of
its row. A row is 64 beats (1,024 pixels). A frame is ``FRAME_ROWS`` rows, and
its first accepted beat is beat 0 of row 0.

The output links use the same packing. Every link carries the rows of its own
pass in input order, with the replayed overlap rows inserted as described under
`Stripes and overlap`_.

Resampling
----------

Lane ``k`` applies its fractions ``dx`` and ``dy`` (4 bits each, in 1/16
pixel). Output pixel ``x`` of row ``y`` is computed from input pixels ``x`` and
``x-1`` of rows ``y`` and ``y-1``. At the edge the first pixel repeats: for
``x = 0`` pixel ``x-1`` is pixel 0, and for the first row of a frame row
``y-1`` is row ``y`` itself. With ``a = p[y][x]``, ``b = p[y][x-1]``,
``c = p[y-1][x]`` and ``d = p[y-1][x-1]``:

.. code-block:: text

   h_cur  = a*(16-dx) + b*dx                  0 .. 4080
   h_prev = c*(16-dx) + d*dx
   v      = h_cur*(16-dy) + h_prev*dy         0 .. 65280
   r      = (v + 128) >> 8                    0 .. 255

So ``dx = dy = 0`` passes the pattern unchanged. ``r`` never exceeds 255, and
no saturation is needed.

Stripes and overlap
-------------------

The stripe pitch ``P`` (1 to 4095 rows) and the overlap ``O`` (0 to 8 rows)
are common to all lanes, and ``P`` must be at least ``O``. Lane ``k`` has a
row offset ``offset[k]`` (0 to 4095). Its stripe boundaries are the rows
``b = offset[k] + s*P`` for ``s = 0, 1, 2 ...`` with ``0 < b < FRAME_ROWS``.
Rows before the first boundary form a partial first stripe, so every row of a
frame belongs to a stripe of every lane.

The ``O`` rows from a boundary on, ``b`` to ``b+O-1``, are the boundary's
overlap rows. They end the stripe before the boundary with a falling ramp and
open the stripe after it with the complementary rising share. The lane
delivers each overlap row twice:

1. Live, in input order, with the live share of its dose. At the same time the
   lane stores the complement (the rounded dose minus the live share) in its
   boundary buffer.
2. After the last overlap row of the boundary, the lane replays the stored
   rows, oldest first, each with its stored share.

The replay point of a boundary is the last beat of row ``b+O-1``. Where the
frame ends first (``b+O > FRAME_ROWS``), the replay point is the last beat of
the frame and the lane replays the ``FRAME_ROWS - b`` rows that it captured.
So every overlap row, cut short or not, is delivered in two shares that add up
exactly to its dose. With ``O = 0`` there are no overlap rows and nothing is
replayed.

Overlap ramp
~~~~~~~~~~~~

Overlap row ``i`` of a boundary (``i = 0`` to ``O-1``) has the live weight
``W(O, i)``, in 1/256:

.. code-block:: text

   W(O, i) = (256*(2*(O-i) - 1) + O) div (2*O)
   live    = (r*W + 128) >> 8
   stored  = r - live

Rows that are not overlap rows are delivered with ``live = r``. The weights
fall linearly from the first overlap row to the last, and the stored share
rises correspondingly. For ``O = 8`` they are 240, 208, 176, 144, 112, 80, 48
and 16, and for ``O = 1`` the single row has 128.

Because the live share is formed from the rounded 8-bit dose and the stored
share is the exact integer remainder, no rounding follows either share, and
the two deliveries of a row always add up to ``r``.

Replay and flow of a lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter pauses the whole stream at every replay point of any lane, since
all lanes receive the same beats in lockstep. The pause is decided on the
clock edge that accepts the beat at the replay point: ``pix_ready`` falls on
that same edge, so no accepted beat waits behind a replay. Every lane whose
replay point it is replays after that beat, and the other lanes show no valid
beat until the stream resumes. Lanes that share a replay point replay together
in one pause.

A replaying lane delivers its replay beats directly after the beat at the
replay point, with no gap, and holds ``in_hold`` high from the cycle that beat
enters its input register until its last replay beat has been captured by the
merge register.

When the splitter pauses, it records which lanes owe a replay. Two
conditions then govern the restart, each of which must hold for four
consecutive cycles on registered views of the lane signals:

- Drained: every lane reports ``out_idle``, none reports ``out_hold`` or
  ``in_hold``, and the splitter register, the transport slices and the beam
  output slices of the top are empty.
- Replayed: drained, every lane that owed a replay has shown ``in_hold`` high
  and then low, and the pixel input slice is empty.

After a stop for backpressure, issuing resumes once the block is drained.
Accepting resumes, and a frame completes, only once it has also replayed.
The split matters when backpressure stops the splitter while the beat at a
replay point still waits in the pixel input slice: that beat must be issued
before any lane can show its replay, so a single rule would never be met.
The four cycles cover the registers between a lane and the splitter, so a beat
that is passing from the top into a lane is never missed.

Long-run rate
~~~~~~~~~~~~~

While the stream flows, every link delivers one row every 64 cycles with no
gap at row ends. A frame of ``F`` rows takes

.. code-block:: text

   T = 64*F + sum over distinct replay points (64*m + D) + G

cycles, where ``m`` is the number of rows replayed at that point, ``D`` the
drain from the pause to the resume (18 cycles: the last replay beat leaves the
beam output slice 12 cycles after the merge, its empty flag takes two
registers to reach the splitter, and four drained cycles are required), and
``G`` the gap between frames (45 to 56 cycles: the drain and the snapshot
handshake). A replay point at the frame's last beat adds ``64*m`` only,
because ``G`` already holds the drain at the frame's end. ``G`` depends on
the phase of ``pclk``, because the request and the acknowledge each cross a
two-flop synchronizer and 10 ns is 11.0011 periods of 909 ps. It reaches 56
only in a band of phases a few picoseconds wide. The long-run row rate of
every link is ``F / T`` rows a cycle. The workload run prints ``T``, ``D``
and the rate it measured.

Pipeline and latency
--------------------

A beat accepted on the pixel link at clock edge ``n`` is presented on every
beam link during the cycle that ends with edge ``n+12``, and is taken at that
edge when the link's ready is high. The latency of 12 cycles is identical on
all eight links. It holds for every beat accepted after the last restart of
the splitter, provided no link holds its ready low from then until every link
has taken the beat. A beat accepted just after a link's ready falls can be
late even though every ready was high in its own acceptance cycle, because the
stop reaches the splitter only after the registered ready loop; the protocol
models show that case.

=====  ================================================  ================
Stage  Register                                          Place
=====  ================================================  ================
1      Pixel input slice                                 top, west column
2      Splitter: tag and pause decision                  top, west column
3      Lane input register (broadcast transport)         lane, inner edge
4      Line-buffer read, current beat held               lane
5      Horizontal interpolation, both rows               lane
6      Vertical interpolation                            lane
7      Rounding to 8 bits                                lane
8      Overlap ramp: live and stored share               lane
9      Merge: boundary-bank read or live beat            lane, outer edge
10     Lane output slice                                 lane, outer edge
11     Transport slice                                   top, band
12     Beam output slice                                 top, east column
=====  ================================================  ================

Rounding precedes the ramp so that the live and stored shares are integers and
add up exactly. The merge register takes either the live share from stage 8 or
a replay beat read from the boundary buffer. The macro read into it takes one
cycle, from the macro's clock edge to the capture register.

Lane tag
~~~~~~~~

The splitter sends a tag with every beat. Bits 0 to 6 are common to all lanes,
and bits 7 to 14 are computed for each lane.

=====  ===============  ==========================================================
Bits   Field            Meaning
=====  ===============  ==========================================================
5:0    ``beat``         Beat index in the row, 0 to 63
6      ``frame_top``    The beat belongs to row 0 of the frame
7      ``overlap``      The row is an overlap row of this lane
10:8   ``overlap_row``  Overlap row index ``i``: ramp weight and buffer slot
11     ``replay``       This beat is a replay point of this lane
14:12  ``replay_last``  Rows to replay minus one (``m-1``)
=====  ===============  ==========================================================

``overlap_row`` is 0 on rows that are not overlap rows, and ``replay_last`` is
0 on beats that are not replay points.

Flow control
------------

Every hop across a partition edge or a long top wire is a two-entry register
slice whose ready output is a register, so no beat is dropped under any ready
pattern.

=========================  ==============================================================
Hop                        Rule
=========================  ==============================================================
Pixel input slice          ``pix_ready`` is a register. The slice holds two beats.
Splitter to lanes          No ready. The splitter stops issuing one cycle after any
                           ``out_hold`` rises, from a registered OR of all eight.
Lane input                 Input register plus one skid entry, which takes the one beat
                           that arrives after the lane has stalled.
Lane pipeline              Stalls through clock gates on the enable ``run``, which is the
                           output slice's registered ready, so the slice takes every beat
                           in flight.
Lane output slice          Two entries. Its ready is ``!out_hold``, taken straight from the
                           port.
Transport slice            Two entries, registered ready; ``out_hold`` is its inverse.
Beam output slice          Two entries, registered ready toward the transport slice.
=========================  ==============================================================

When a lane stalls, the boundary and line buffers are read again in every
stalled cycle, so a capture register never depends on a macro output holding
its value.

``out_hold`` is the one lane input that is not registered in the lane. It
comes from the transport slice's registered ready and drives the lane output
slice directly, because one more register on it would let the transport
slice overflow. It fans out to about 130 flip-flops within the lane's 40% of
the period. A beat spends 7 cycles in the lane, from the input register to
the output slice.

Backpressure on one link would leave that link behind the others for good. So
when any ``out_hold`` rises, the splitter stops issuing and accepting, and it
resumes only by the rule under `Replay and flow of a lane`_, once every link has
drained. All eight links then return to the same latency. Beats that were in
flight when the backpressure began take longer than 12 cycles.

Memories
--------

========================  =====================  ========  =====  ============================
Use                       Macro                  Per lane  Total  Organisation
========================  =====================  ========  =====  ============================
Line buffer               ``fakeregfile_64x64``  2         16     Low and high 64 bits, beat j
                                                                  at address j
Boundary buffer           ``fakeram_256x64``     8         64     Two banks of two macro pairs
========================  =====================  ========  =====  ============================

Each macro stands behind a wrapper (``pss_sram_sp256x64``,
``pss_sram_rf64x64``) that holds its BIST input mux and registers its BIST
inputs.

Line buffer
~~~~~~~~~~~

The line buffer holds the previous input row. A beat's address is read while
the beat is in the lane input register and written one cycle later, while it
is in stage 4, so a read and a write never meet on one address. The write mask
is tied to write every bit.

Boundary buffer
~~~~~~~~~~~~~~~

The buffer has two banks. Bank ``n`` holds macros ``4n`` to ``4n+3`` and holds
the eight overlap rows of one boundary. Slot ``i`` (overlap row index), beat
``j`` lies in macro pair ``j[0]`` of the bank (the pair's low macro holds bits
63:0, its high macro bits 127:64), at address ``{i[2:0], j[5:1]}``. Captures
go to the bank that was not replayed last, and the banks swap after every
replay. After a lane reset bank 0 captures first.

A capture only writes and a replay only reads. The two meet only at the
replay point: the stored share of beat 63 is written to pair 1 in the same
cycle as beat 0 of slot 0 is read from pair 0, so a single-port macro never
sees two accesses in one cycle.

Clocks, resets and modes
------------------------

=======  =======  ===============================  ===========================================
Clock    Port     Period                           Domain
=======  =======  ===============================  ===========================================
clk      clk      909 ps (10 ns in scan shift)     Splitter, lanes, links, MBIST, snapshot
pclk     pclk     10 ns                            APB register file
tck      tck      40 ns                            TAP
=======  =======  ===============================  ===========================================

The three clocks are asynchronous to each other.

=========  =======  =====  ======  =========================================================
Mode       clk      pclk   tck     Case analysis
=========  =======  =====  ======  =========================================================
func       909 ps   10 ns  40 ns   ``test_mode`` = 0, ``scan_en`` = 0
shift      10 ns    10 ns  40 ns   ``test_mode`` = 1, ``scan_en`` = 1
capture    909 ps   10 ns  40 ns   ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1,
                                   ``presetn`` = 1
mbist      909 ps   10 ns  40 ns   ``test_mode`` = 0, ``scan_en`` = 0, BIST muxes selected
=========  =======  =====  ======  =========================================================

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) each have a synchronizer of two
non-scan flip-flops with an asynchronous reset, so the domain enters reset at
once and leaves it on its own clock. In test mode the pin bypasses the
synchronizer, and the resets act as scanned data in shift only. At-speed
capture is timed with ``rst_n`` and ``presetn`` held at 1, because the reset
path does not meet 909 ps, so holding both at 1 is a required test constraint
of capture. Flip-flops behind a synchronizer use a synchronous reset,
because ASAP7's scan flip-flops have none. ``pix_ready``, every beam valid and
``apb_ready`` are gated by the synchronizer output, so they drop as soon as the
reset asserts, and no port accepts a transfer while the logic behind it is in
reset. The lanes take the core reset from the top's synchronizer.

The TAP is not scanned, and ``trst_n`` resets its flip-flops directly, without
a release synchronizer, because IEEE 1149.1 requires the TAP controller to
follow TMS from the first rising edge of TCK after TRST is released. Hold TMS
high while you release ``trst_n``, so that the controller stays in
Test-Logic-Reset if the release falls near a TCK edge.

A reset of one domain alone has this effect:

==========  ============================================================================
Reset       Effect
==========  ============================================================================
rst_n       The splitter, the lanes, the links, the MBIST controller and the core side of
            both handshakes return to reset. Beats in flight are lost. The core's
            snapshot is cleared, so ``pix_ready`` stays low until a new snapshot has
            arrived, and the next accepted beat is beat 0 of row 0 of a new frame.
            The MBIST state reads idle, and the
            records and the cycles field are cleared. A command handshake open across
            the reset, or a command sent during it, is completed without being acted
            on (see `TAP`_). APB registers and the TAP are unchanged.
presetn     The APB registers return to their reset values and ``apb_ready`` is low.
            The core keeps its snapshot and the frame in progress runs to its end. No
            new snapshot is taken until the APB domain has left reset, and the next one
            carries the reset values, in which the splitter is disabled.
trst_n      The TAP returns to Test-Logic-Reset with IDCODE selected. An MBIST run that
            is waiting or running is aborted, and the macros return to the data path.
            Streaming is unaffected.
==========  ============================================================================

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

Software writes the configuration over APB into holding registers. The core
works from a snapshot, which it takes only while the splitter is idle: after
its own reset, and after each frame has completed (its last beat accepted,
every replay done, and every stage of the top and the lanes empty). A frame starts exactly when the
snapshot has ``CTRL.enable`` set and no MBIST run is waiting or running on
the core edge that takes it. While the snapshot says disabled, the core
requests a new one as soon as the last has arrived. So the configuration of a
frame, and the ``cfg_*`` inputs of the lanes, never change while a beat of a
frame is in the block.

The snapshot crosses from ``pclk`` to ``clk`` by a four-phase level handshake:

1. The core raises ``snap_req``.
2. The APB side sees ``snap_req`` through a synchronizer, copies the holding
   registers into a shadow register and raises ``snap_ack``.
3. The core sees ``snap_ack`` through a synchronizer, copies the shadow into
   its snapshot and lowers ``snap_req``. On the same edge it samples whether
   an MBIST run is waiting or running, and decides from that one sample
   whether the snapshot starts a frame. It holds the sample and the decision
   in its status word until the next snapshot.
4. The APB side sees ``snap_req`` low, lowers ``snap_ack`` and, on the same
   ``pclk`` edge, copies the core's status word into ``STATUS`` and the link
   record into ``LINKS`` bits 7:0. The core waits until it sees ``snap_ack``
   low.

The shadow has no reset and changes only in step 2, so an APB reset in the
middle of a handshake never gives the core a mixture of old and new values.

The status word crosses the other way and must not change while the APB side
may copy it. The core changes it only on edges where its acknowledge
synchronizer shows ``snap_ack`` low, and on the edge that takes the snapshot,
a few ``clk`` cycles after ``snap_ack`` rose. The APB side copies it at least
one ``pclk`` period after raising ``snap_ack``. The acknowledge synchronizer
has no reset, and a core reset clears the status word only while it shows
``snap_ack`` low. So a handshake that a core reset cuts still ends with the
word that the core held, and the core raises no new request until it has seen
``snap_ack`` fall. The first link window after a core reset counts as one in
which a frame completed, so that its request clears the link record. Release
1.0 resets the synchronizer and the status word with the core.

At 909 ps and 10 ns the steps take:

=====================================  ==============================================
From                                   To
=====================================  ==============================================
``snap_req`` rises                     ``snap_ack`` rises on the third ``pclk`` edge
                                       after it (20 to 30 ns)
``snap_ack`` rises                     The core takes the snapshot on the third
                                       ``clk`` edge after it, and ``pix_ready`` rises
                                       on the next edge when a frame starts
The core takes the snapshot            ``snap_ack`` falls and ``STATUS`` changes on
                                       the third ``pclk`` edge after it (20 to 30 ns)
``snap_ack`` falls                     The next request can rise on the fourth
                                       ``clk`` edge after it
=====================================  ==============================================

So ``STATUS`` takes a snapshot's word after the frame that the snapshot
starts has begun, and while the splitter stays idle the handshake repeats
every 60 ns, six ``pclk`` periods. After a core reset the splitter is idle on
the ninth ``clk`` edge after the release of ``rst_n``, and the first request
rises on that edge if ``snap_ack`` is low.

APB registers
~~~~~~~~~~~~~

Every access has zero wait states. A write that would make ``P`` less than
``O``, or put a setting out of range, returns ``apb_slverr`` and changes
nothing. So do writes to read-only registers and accesses to unused addresses,
whose reads return 0. Addresses are byte addresses, and bits 1:0 must be 0.

==========  ========  ====  ===================================  =========================
Address     Name      Type  Fields                               Reset
==========  ========  ====  ===================================  =========================
0x000       ID        RO    31:0 block identifier                0x5053_0110
0x004       CTRL      RW    0 enable                             0
0x008       STATUS    RO    0 this snapshot starts a frame,      0
                            1 MBIST run waiting or running
                            when the core took this snapshot,
                            2 ``CTRL.enable`` in this snapshot,
                            31:16 frames completed since the
                            core's reset (wraps)
0x00C       LINKS     RO    7:0 links that refused a beat in     0
                            the last completed frame,
                            15:8 links holding a refused beat
0x010       FRAME     RW    15:0 rows a frame (1 to 65535)       1024
0x014       STRIPE    RW    11:0 ``P`` (1 to 4095),              P = 64, O = 0
                            19:16 ``O`` (0 to 8)
0x020+4k    LANEk     RW    11:0 ``offset[k]``, 19:16 ``dx``,    0
                            27:24 ``dy``
==========  ========  ====  ===================================  =========================

``P`` and ``O`` share one register, so a single write changes both and the
check sees the pair that will take effect. Reserved bits are ignored on write
and read as 0. STATUS is the core's status word of the last snapshot
handshake, which runs continuously while the splitter is idle and once at the
start of each frame, so it describes the moment the core took that snapshot.
Bits 0 to 2 come from the same sample as the core's frame start decision,
so they always agree with it.

Link refusals
~~~~~~~~~~~~~

The writer aligns all eight passes to its shot clock, so the beam links are
meant to run without backpressure. Release 1.1 records every link that refuses
a beat, because a refusal breaks that alignment. A register beside each link
register (``link_refused``) takes ``beamK_valid`` high with ``beamK_ready``
low on every core edge. Its output travels west through registers only, so
the ready path keeps its one gate. The snapshot logic ORs it into a window
(``links_window``) that opens on the core edge that raises ``snap_req`` and
closes on the next such edge. When a frame completed inside the window, the
window replaces the record (``status_links``) at its closing request, and the
record travels with the status word into LINKS bits 7:0. Because the request
is raised only when every stage and link has drained, each frame's beats fall
in the window that its own snapshot opened, and the next frame's beats, which
can reach the links during that handshake, fall in the next.

A stall that keeps a frame from completing stops the snapshots. So LINKS bits
15:8 show each link's refusal register live, through a two-flop synchronizer
into ``pclk`` for each link. The writer can read which link holds the frame
before it recovers with a core reset, which clears the record.

Release 1.0 (ID 0x5053_0100, IDCODE 0x1505_3001) has no LINKS register and
gives the writer no record of a refusal. It also carries two faults that
release 1.1 mends. In 1.0, STATUS bits 0 and 1 can disagree with the frame
start, because STATUS holds the MBIST state of the moment the request rose
and the frame start uses the state at the acknowledge. And a core reset
during an open MBIST command handshake carries the command out again after
the reset. Release 1.1 changes nothing else at the ports, in the lanes or in
the other registers. It is built as an ECO of the routed 1.0 top, described
under `Release 1.1 ECO`_.

Test
----

Scan
~~~~

Every core and APB flip-flop is a scan flip-flop. The TAP and the reset
synchronizers are not. A lane has ``LANE_SCAN_CHAINS`` chains, each of at most
440 flip-flops, which differ by at most 8 flip-flops and are ordered by
placement. Lane chains run pin to pin, from a block ``scan_in`` pin through one
lane to a block ``scan_out`` pin, with a lockup latch inside the lane at the
chain's entry and at its exit. Top chains have a lockup latch at every change
of clock, in either direction, and no chain is longer than 480 flip-flops.
A lane of 3,669 flip-flops needs nine chains (``LANE_SCAN_CHAINS`` = 9, 407 or
408 flip-flops each), so the block has 88 chains. Block chain ``9*k + j`` is
chain ``j`` of lane ``k``, and block chain ``72 + t`` is top chain ``t``. Clock gates take ``test_mode`` on their
test-enable pin.

MBIST
~~~~~

Each lane has an MBIST engine beside its boundary macros. It tests all ten
macros of the lane in parallel with the word-oriented 17N March described in
the reference paper on failing-word logging (section on the application
scenario), with the address order chosen here:

========  =========  =======================
Element   Order      Operations
========  =========  =======================
M0        up         w0
M1        up         r0, w1, r1, w0, r0, w1
M2        down       r1, w0, w1
M3        up         r1, w0, w1, w0
M4        down       r0, w1, w0
========  =========  =======================

The March runs first with the solid background (0 is all zeros) and then with
the checkerboard background (0 at address ``a`` is ``0x5555_5555_5555_5555``
for even ``a`` and ``0xAAAA_AAAA_AAAA_AAAA`` for odd ``a``). In both, 1 is the
inverse of 0. Every operation takes one cycle. A 256-word macro takes
17 x 256 x 2 = 8,704 operations, and with the pipeline through the wrapper's
BIST register, the macro and the compare a run takes 8,715 core cycles from
the controller's start to the last lane's done. The 64-word macros finish
after 2,176 operations. The line buffer's write mask bit is 1 to write its bit
and is tied to all ones.

For each macro the engine keeps a record:

======  =========  ==============================================================
Bits    Field      Meaning
======  =========  ==============================================================
16      done       The macro's test ran to its end
15      aborted    The run stopped before the macro's test ended
14      fail       A read returned a wrong value
13:6    address    Address of the first failing read
5:0     bit        Lowest failing bit of that read
======  =========  ==============================================================

A record shows a pass only when ``done`` is set and ``fail`` is clear. Lane
macro indices are 0 to 7 for the boundary macros (bank, pair, low then high)
and 8 and 9 for the line buffer's low and high macros.

The top's MBIST controller takes commands from the TAP. A start command clears
every record at once and puts the controller in the waiting state, even if the
run cannot begin yet. The controller then blocks new frames and starts the run
when no frame is in progress and every stage is empty, at least 8 cycles
after the command. During the run ``pix_ready`` is low, every beam link is
idle and the macros are connected to their engines. When every lane is done,
the macros return to the data path, and the controller steps through the ten
records of every lane (about 80 cycles) to form the all-pass flag while the
state still reads running. A start command while waiting or running is
ignored. A TAP reset that stops a run near its end leaves the records of the
macros that had finished done. The interface description gives the
thresholds in MBIST_RESULT's cycles field.

==========  ====  =================================================================
State       Code  Meaning
==========  ====  =================================================================
idle        0     No start since the core's reset
waiting     1     Start taken, records cleared, waiting for the frame to end
running     2     Engines running
done        3     Every engine finished; the records are final
aborted     4     A TAP reset stopped the run; unfinished records show ``aborted``
==========  ====  =================================================================

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. IDCODE is
selected after reset. The block has no boundary-scan register, so SAMPLE and
EXTEST select the bypass register.

============  ======  ========  ============================================================
Instruction   Code    DR bits   Data register
============  ======  ========  ============================================================
EXTEST        0000    1         Bypass
SAMPLE        0001    1         Bypass
IDCODE        0010    32        0x2505_3001 (version 2, part 0x5053, manufacturer field 0)
MBIST_CMD     1000    8         7 start, 6:0 macro select (lane in 6:4, macro in 3:0)
MBIST_RESULT  1001    48        Response, captured at Capture-DR
BYPASS        1111    1         Bypass
others                1         Bypass
============  ======  ========  ============================================================

The instruction register captures 0001. The manufacturer field of IDCODE is
left 0 for the chip's integrator to assign.

Every Update-DR of MBIST_CMD sends one command to the core by a four-phase
level handshake (``cmd_req`` on ``tck``, ``cmd_ack`` on ``clk``). The core
takes the command within three core cycles of the falling edge of TCK in
Update-DR, acts on the start bit, and returns a response 8 cycles later,
which the TAP holds for MBIST_RESULT. A command shifted in while the previous
handshake is still busy is dropped. MBIST_CMD captures 0 at Capture-DR, and
the held response reads 0 after ``trst_n``. To read a record, shift a command
with start 0 and the macro's select, spend at least 8 TCK cycles in
Run-Test/Idle, then shift out MBIST_RESULT.

The controller leaves a core reset as if it were settling a command. A
request that it sees on the first core edge after the release, which is a
handshake open across the reset or a command sent while the core is in reset,
is completed without being acted on. The controller answers it with its state
after the reset, so the answer reads 0 (state idle, select, record and cycles
field 0), and starts nothing. With no request open it returns to idle at once.
A command sent within a few core cycles of the release reaches the controller
through its synchronizer only after that edge, and is carried out as one
sent after the reset.
Only where the TAP took the answer before the reset does it keep that answer.
The synchronizer of ``cmd_req`` has no reset, so that the controller sees the
level left from before the reset.

======  ================================================================
Bits    MBIST_RESULT field
======  ================================================================
2:0     Controller state
9:3     Select that this response answers
26:10   Record of the selected macro
27      Every record passed (meaningful in state done)
31:28   0
47:32   Core cycles of the last run, from its start to the last lane's done
        (8,715 for a whole run), or to the stop of an aborted run
======  ================================================================

Selects that name no macro (macro field above 9) return a record of zeros.

Ports
-----

Top
~~~

=====================================  ===  ==========================================
Port                                   Dir  Description
=====================================  ===  ==========================================
clk, rst_n                             in   Core clock, active-low core reset
pix_valid, pix_data[127:0]             in   Pixel link from the rasterizer
pix_ready                              out  Pixel link ready (registered)
beamK_valid, beamK_data[127:0]         out  Beam link K, K = 0 to 7 (registered)
beamK_ready                            in   Beam link K ready
pclk, presetn                          in   APB clock and active-low reset
apb_sel, apb_enable, apb_write         in   APB control
apb_addr[11:0], apb_wdata[31:0]        in   APB address and write data
apb_rdata[31:0], apb_ready,            out  APB read data, ready and error
apb_slverr
tck, tms, tdi, trst_n                  in   TAP
tdo, tdo_en                            out  TAP data out and its enable
test_mode, scan_en                     in   Test mode and scan enable
scan_in[87:0]                          in   Scan inputs
scan_out[87:0]                         out  Scan outputs
=====================================  ===  ==========================================

Lane
~~~~

=============================  ===  ======================================================
Port                           Dir  Description
=============================  ===  ======================================================
clk, rst_n                     in   Core clock, synchronous active-low reset
in_valid, in_data[127:0]       in   Broadcast beat
in_tag[14:0]                   in   Lane tag
in_hold                        out  Replay owed or running
out_valid, out_data[127:0]     out  Output beat
out_hold                       in   Transport slice full
out_idle                       out  Lane holds no beat and owes no replay (registered)
cfg_dx[3:0], cfg_dy[3:0]       in   Fractions of this pass
cfg_overlap[3:0]               in   ``O``
bist_clear                     in   Clear every record
bist_run                       in   Connect macros to the engine and run; low aborts
bist_sel[3:0]                  in   Macro whose record is shown
bist_done                      out  Every macro's test has ended
bist_record[16:0]              out  Record of the selected macro (registered)
test_mode, scan_en             in   Test mode and scan enable
scan_in[8:0], scan_out[8:0]    in   Scan chains of the lane (outputs tied low in RTL)
=============================  ===  ======================================================

Every lane input is registered inside the lane, and every lane output comes
from a register.

Floorplan
---------

The block is a rectangle of 773.5 by 283.2 um (derived under `Derived sizes`_). Lanes ``u_lane0`` to
``u_lane3`` form the south row from west to east in orientation R0, and
``u_lane4`` to ``u_lane7`` the north row in MX, so both rows turn their inner
edge toward the middle channel. Every channel between lanes is at most 12 um.

=================  ======  =================================================================
Region             Width   Holds
=================  ======  =================================================================
West column        20 um   Pixel pins, pixel input slice, splitter counters
Middle channel     12 um   Splitter issue register near its west end, broadcast bus,
                           ``in_hold`` returns, clock trunk to the lanes
North band         25 um   Lane 4 to 7 outputs running east, their transport slices
South band         30 um   Lane 0 to 3 outputs and transport slices, APB, TAP, MBIST
                           controller, scan, clock and reset pins
East column        30 um   Beam output slices, beam pins
=================  ======  =================================================================

The splitter's issue register drives the broadcast to all eight lanes. Held
in the west column, its wires to lanes 3 and 7 missed the top's 60% share of
the period by about 130 ps, so the register is placed near the west end of
the middle channel, where the wires to the farthest lanes are shortest.

M7 runs north to south. Every third M7 track over the whole block is reserved
for the chip's beam-data return bus and is blocked in the layout. M8 and M9
carry only the supply mesh, fed from bumps on a 50 um grid with VDD and VSS in
a checkerboard.

The core grid's M7 straps, a VDD and VSS pair every 3.84 um on free tracks,
join the mesh to the top's cell rails and to the lanes' M6 supply pins. Over
each lane's centre line every free M7 track within 0.7 um also carries a
strap, because the lane's merge, output slice and MBIST engine stand there,
and the sign-off command draws a lane's current at the middle of its supply
pins.

A lane is 172.1 by 108.0 um. Its inner edge holds the ``in_*`` pins and the
clock pin at its centre, and its outer edge the ``out_*`` pins. The side edges
hold ``cfg_*``, ``bist_*`` and ``scan_*``. The eight boundary macros stand in a
row along the outer edge, four on each side of a centre gap that holds the
merge, the output slice and the MBIST engine. Macros face each other in pairs
across a pin channel of about 5 um. The two line-buffer macros stand near the
inner edge at the centre, so data runs from the inner edge to the outer edge.
Lanes route on M1 to M6 and bring their supply pins out on M6.

Budgets
-------

============================  =====================================================================
Item                          Budget
============================  =====================================================================
Lane utilization              53% at RTL freeze (cells, taps and macros over the lane core)
Lane ports                    Registered in the lane. The top's wire gets 60% of the period and the
                              lane 40%. Scan ports meet lockup latches that close on the falling
                              edge, so they split half the shift period 60/40 (30% outside, 20%
                              inside).
Boundary-bank read            218 ps clock to output plus 10% derate, wire, 2:1 mux, setup and 27 ps
                              uncertainty within 909 ps
Static IR drop                3% at 1.25 times peak power, which is 2.4% at peak: 1.8% in the top
                              (bumps to lane pins) and 0.6% in the lane (pins to cells)
Skew                          100 ps across the hierarchy
Hold buffers                  Under 10% of cell area
Vt                            LVT for flip-flops and the clock tree, SLVT on critical paths, at most
                              35% of cells
MBIST                         8,715 of the 20,000 core cycles allowed
Throughput                    One row every 64 cycles on every link while the stream flows
============================  =====================================================================

Derived sizes
~~~~~~~~~~~~~

The lane outline follows from its area at 53% utilization. The ten macros
take 6,086 um2 (eight of 16.72 x 42 um and two of 8.36 x 28 um), and the
synthesized lane with scan flip-flops about 3,100 um2 of cells and taps, so
the core needs about 17,400 um2. The width is set by the macro row: eight
macros of 16.72 um, four pin channels of 5 um and a centre gap of 14 um give
167.8 um of core, and with a 2.16 um margin the lane is 172.1 by 108.0 um.

The block outline follows from the lanes and the regions around them: four
lanes of 172.1 um, three channels of 11.5 um, a west column of 20 um and an
east column of 30 um give 773.5 um; two lanes of 108.0 um, a middle channel of
12 um and bands of 25 and 30 um give 283.2 um. The regions' widths come from
the bits that cross them: the middle channel carries the 128-bit broadcast
with 7 common and 64 lane tag bits and the eight ``in_hold`` returns, and the
north band carries four 129-bit links with their readies at its east end.

The boundary-bank read has 909 ps for 218 ps of macro clock to output with a
10% derate (240 ps), the merge select of about 82 ps, the wire from the
macro pair to the merge register, setup and 27 ps of uncertainty, which
leaves more than 400 ps for the wire. The MBIST run is 17 x 256 x 2 = 8,704
operations plus 11 cycles of pipeline and control, 8,715 cycles against the
20,000 allowed. The IR limit of 3% at 1.25 times peak power is 2.4% at peak,
shared as 1.8% in the top and 0.6% in the lane.

Peak power is the higher of two workloads: every lane streaming checkerboard
dose with full overlap, and MBIST with every macro active. Each is averaged
over a steady window that the bench prints (``peak_from_ns`` and
``peak_to_ns``): two whole frames of streaming, and the MBIST run from 200
cycles after its start command to 100 cycles before its end, with TCK at its
constrained period. MBIST is the higher, so both levels' IR checks run on it.

RTL freeze
----------

The RTL is frozen at commit 0dda4e7, and ``rtl/`` has not changed since. The
frozen outlines are the derived ones above: a lane of 172.1 by 108.0 um at 53%
utilization (52.9% at the floorplan, with the synthesized lane and its scan
flip-flops), and a block of 773.5 by 283.2 um around eight lanes. Any later
RTL change needs a reason from a report, a review finding or a failing test,
and the commit that makes it names that reason.

Release 1.1 ECO
---------------

Release 1.1 is made as a block owner changes a block that other teams already
hold: the lanes, the ports and the outline stay, and the change is an ECO of
the routed 1.0 top. The 1.0 sources in ``rtl/`` and ``model/`` and the 1.0
layout scripts stay as they are, so that ``make signoff-1.0`` still rebuilds
and signs off 1.0. A testbench check that holds for both releases, such as the
length of every TAP data register, goes into ``tb/``, and the 1.0 top is
signed off with it. The RTL and testbench changes of 1.1 are one patch,
``eco/pss_top_1_1.patch``, which ``make eco-patch`` applies to a copy in
``build/eco/src`` and for which it writes the design file
``build/eco/design.json``.

The ECO stage (``flow/eco/eco.tcl``) starts from the finished 1.0 database:

1. Synthesis builds the patched top with the 1.0 script and lane view.
2. ``scripts/eco_cones.py`` evaluates every register's fan-in cone in the 1.0
   and 1.1 netlists under the same random values at the registers, ports and
   lane pins, and lists the registers that are new (51) or whose cone changed.
   A register that synthesis names after another flip-flop type, because it
   lost its reset, keeps its 1.0 name. The changed registers are STATUS
   (taken in step 4 of the handshake), APB read data bits 15:0, the APB error
   flag, TAP data register bits 28 and 29 (the new IDCODE), the snapshot's
   MBIST sample, frame count and acknowledge synchronizer, and the MBIST
   controller's command state, acknowledge and request synchronizer.
3. ``scripts/eco_patch.py`` lists the gates of the new registers' cones in
   the 1.1 netlist, down to registers, ports, lane pins and the reset
   bypasses, which the layout rebuilt and which are referred to by their
   synthesized net. Where the routed database carries a net of the same
   function as a cone's gate, evaluated in the routed 1.0 netlist by the
   random values and the wider check below, that net is read and the gate is
   not copied, except in the cones that a beam ready input reaches. The
   functions come from the routed netlist because the layout's rebuffering
   keeps a net's name but can invert it. Buffers of the 1.1 netlist are left out. A
   changed register keeps its cells. Where its D gate has
   the same function in both netlists and every input pin of the routed
   database still reads its synthesized net, directly or through buffers
   (29 of STATUS's 32 bits), only the gate's changed inputs move, to start
   nets of the same function where the database has them, else to copies of
   the 1.1 netlist's nets. A synchronizer stage takes its new input
   directly, so that no patch logic stands in front of it. Every other
   changed register is patched as D = old D XOR delta:
   the script writes old D XOR new D of these registers over the cones'
   leaves as one module, synthesis makes it small (``synthesize_logic`` in
   ``tools/tools.mk``), and a register whose delta comes out constant 0 keeps
   its D. The script checks by random simulation that every patched or
   reconnected register computes its new cone before it writes the edits. The
   old D net is referred to as the net on the register's D pin at the start
   (``dnet:``); the 1.0 sign-off proved its function equal to the RTL.
4. The layout script removes the fillers, locks every start cell, creates the
   cones' gates, the patches' gates and the new flops as scan flops,
   connects each leaf to the nearest copy of its signal, among every start
   net of that function and the buffers on them, and puts
   each patch gate beside the registers that it serves. The old cones stay,
   read by the XOR gates, and the sweep of gates that no longer drive a load
   removes only the reset gates in front of the four synchronizer stages. Each
   beam ready input gets a buffer of its own on the port net at its pin, so
   that the start's input buffers, which carry the top's worst setup paths,
   get no new load. Each ``link_refused`` flop is put beside its link's
   ``main_valid`` register, the snapshot's new registers beside its state
   register, and a gate that serves one such register alone beside that
   register. Each other new cell starts at the mean place of the cells that it
   connects.
5. Each new flop takes the clock leaf whose buffer is nearest, and joins a
   scan chain of its clock after a start flop on the same leaf whose
   successor has the same clock, a synchronizer's two stages together.
6. Spare cells go into eight groups where the top's logic lies (see the
   integration notes).
7. The legalizer places the new cells. Repairs then run with every start cell
   and every unchanged start net held by dont_touch, so they change only the
   new logic. Slew, load and wire length (160 um, as in the top's own flow)
   are repaired here on the placement's estimate, and setup by sizing alone.
8. The wires of every net whose pins changed are removed, and the router
   routes them with every other start wire held as fixed shapes. It routes
   in rounds, and each round that finds pins shut in, or leaves violations,
   frees the wires over those pins and over the new cells near those
   violations for the next, and every held signal wire within 1 um a round
   of a violation that stays. In the finish stage the extracted wires are
   timed, the scan enable tree is read with ``scan_en`` free, new cells and
   any net over a limit are repaired with every start cell held, the changed
   nets are routed again in the same way, for up to five passes, and fillers
   and supply connections follow. The finish stage repairs setup to a margin
   of 12 ps, by sizing first and by buffers only where sizing falls short,
   and stops if the last pass leaves a miss. The GDS is merged as for 1.0.

Its sign-off configuration ``signoff/pss_top_eco.toml`` has the same limits
as the top, a ``[frozen]`` table that keeps the 1.0 pins, outline, placement
and clock tree except for the added flops, the spares, the new clock leaf
buffers and the four swept reset gates, and goals on the cells added (at most
1,000), removed (150), moved (0) and the nets rerouted (1,200).

