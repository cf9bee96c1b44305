Honiara-pss interface
=====================

This is what you see at the ports and registers of ``pss_top``. It is enough
to verify the block from, and says what happens wherever two requests can
meet on one address or resource. Sizes, formulas and the internal stages are
in the specification.

Pixel link
----------

=============  ===  ==============================================================
Port           Dir  Behaviour
=============  ===  ==============================================================
pix_valid      in   A beat is offered
pix_data       in   Sixteen pixels, pixel ``i`` in bits ``8*i+7:8*i``
pix_ready      out  Register output. A beat is accepted on a rising edge of ``clk``
                    where ``pix_valid`` and ``pix_ready`` are both high
=============  ===  ==============================================================

``pix_ready`` is low while the core is in reset, until the core has a
snapshot with ``CTRL.enable`` set, while a frame waits to complete, while an
MBIST run waits (once the frame in progress has ended) and while it runs, and
after a stop or pause until the restart rules of the specification are met.
It falls on the edge that accepts:

- the last beat of a row that is a replay point of any lane, and
- the last beat of the frame.

The first beat accepted after a frame starts is beat 0 of row 0. Beats are
counted from there, 64 to a row and ``FRAME_ROWS`` rows to a frame; there is
no frame or row marker on the link.

Beam links
----------

============  ===  ==============================================================
Port          Dir  Behaviour
============  ===  ==============================================================
beamK_valid   out  Register output. Stays high until the beat is taken, except
                   that the core reset drops it at once
beamK_data    out  Register output, sixteen pixels
beamK_ready   in   A beat is taken on a rising edge where valid and ready are high
============  ===  ==============================================================

Link ``K`` carries pass ``K``: each input row resampled with lane ``K``'s
``dx`` and ``dy``, overlap rows with their live share, and, directly after
each replay point of lane ``K``, the replayed rows with their stored share, in
slot order. Data never changes while valid is high and ready is low.

Latency. A beat accepted on edge ``n`` is presented on every link so that it
is taken on edge ``n + 12`` when ready is high there, provided no link has
held ready low since the last restart. All eight links then present it in the
same cycle.

Backpressure. When a link holds ready low, beats go on entering its slices
until they are full, then the splitter stops issuing and ``pix_ready`` falls.
The other links keep delivering what they hold. Nothing is lost or
reordered. Issue restarts only after every link has drained, so every link
returns to the 12-cycle latency.

APB
---

``pclk`` domain, APB3 without wait states: ``apb_ready`` is high whenever
the APB domain is out of reset and low at once when ``presetn`` falls, and no
transfer is taken while it is low. Read data and ``apb_slverr`` are valid in
the access phase.

==========  ========  ====  ======================================  =====================
Address     Name      Type  Fields                                  Reset
==========  ========  ====  ======================================  =====================
0x000       ID        RO    31:0 0x5053_0110                        0x5053_0110
0x004       CTRL      RW    0 enable                                0
0x008       STATUS    RO    0 this snapshot starts a frame,          0
                            1 MBIST waiting or running when
                            the core took this snapshot,
                            2 enable in this snapshot,
                            31:16 frames completed since the
                            core's reset (wraps)
0x00C       LINKS     RO    7:0 link K refused a beat in the last   0
                            completed frame,
                            15:8 link K holds a refused beat now
0x010       FRAME     RW    15:0 rows a frame                       0x0000_0400
0x014       STRIPE    RW    11:0 P, 19:16 O                         0x0000_0040
0x020+4k    LANEk     RW    11:0 offset, 19:16 dx, 27:24 dy          0
==========  ========  ====  ======================================  =====================

A transfer returns ``apb_slverr`` and changes nothing when:

- it writes FRAME with 0 rows, or STRIPE with ``P = 0``, ``O > 8`` or
  ``P < O``;
- it writes ID, STATUS or LINKS;
- its address is not in the table or its bits 1:0 are not 0 (reads return 0).

Reserved bits are ignored on write and read as 0.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Writes land in holding registers and read back at once. They reach the data
path only through a snapshot, which the core takes while the splitter is
idle: after a core reset, after every completed frame, and repeatedly while
the snapshot says disabled. So a setting written during a frame applies from
the next frame on, and never to a beat already accepted.

STATUS and LINKS bits 7:0 take a handshake's values at its end, 20 to 30 ns
after the core took the snapshot, so after ``pix_ready`` has risen for the
frame that the snapshot starts. STATUS bit 0 is set exactly when that
snapshot started a frame, and bit 1 shows the MBIST state from which the
core decided it.

While the splitter is idle and disabled, the handshake repeats every 60 ns.
After a write of ``CTRL.enable`` = 1, ``pix_ready`` rises on the 15th to 71st
rising edge of ``clk`` after the ``pclk`` edge that completes the write,
depending on where in that cycle the write falls (at 909 ps and 10 ns, and
the 71st only in a band of phases a few picoseconds wide).

=====================================================  ===========================================
Requests that meet                                     Outcome
=====================================================  ===========================================
A write completes on the ``pclk`` edge where the        The snapshot holds the value before the
shadow copy is taken                                    write; the write applies from the next one
Two writes during one frame                            The later value applies at the next frame
STATUS read during a handshake                         The value of the previous handshake,
                                                       until this one ends
A write during an APB reset                            Not taken (``apb_ready`` low)
=====================================================  ===========================================

Link refusals
~~~~~~~~~~~~~

The beam links are meant to run without backpressure, because the writer
aligns all eight passes to the shot clock. LINKS tells you when a link broke
that alignment. A refusal by link K is a rising edge of ``clk`` on which
``beamK_valid`` is high and ``beamK_ready`` is low.

Bits 7:0 are a record that travels with the status word. The core collects
refusals in a window that opens on the core edge where it raises a snapshot
request and closes on the edge where it raises the next one. That request is
raised only when the splitter is idle, which it is only after every link has
drained, so every beat of a frame falls in the window that the frame's own
snapshot opened. The next frame's beats can reach the links before that
snapshot's handshake has ended, and they fall in the next window. A window in
which a frame completed replaces the record at its closing request, and the
record reaches LINKS on the same ``pclk`` edge on which STATUS takes the
status word of that request. A window without a completed frame (the repeated
snapshots of an idle or disabled splitter) leaves the record as it is. So
after a frame completes, LINKS bits 7:0 and STATUS bits 31:16 change together,
and bits 7:0 then hold that frame's record until the next frame completes.

Bits 15:8 are live. The core registers each link's refusal on the edge after
it and brings that level into ``pclk`` through a two-flop synchronizer, so bit
``8+K`` follows a refusal within one ``clk`` cycle and three ``pclk`` edges.
The synchronizers are held in reset with the APB domain, and ``apb_ready``
rises two ``pclk`` edges after ``presetn``, so after an APB reset the live
bits are valid in a read whose setup phase ends on the third edge after
``apb_ready`` rises, or later. A
stall that keeps a frame from completing stops the snapshots, so it never
reaches bits 7:0. It is seen in bits 15:8 for as long as it lasts, and before
a core reset by which the writer may recover clears it.

Release 1.0 (ID 0x5053_0100, IDCODE 0x1505_3001) has no LINKS register. There
a read or write of 0x00C returns ``apb_slverr``.

=====================================================  ===========================================
Requests that meet                                     Outcome
=====================================================  ===========================================
A refusal of a frame's last beat                       In that frame's record, because the frame
                                                       completes only after every link has drained
A refusal of the next frame's first beat, during the   In the next frame's record
handshake that follows a frame
A refusal during a snapshot handshake                  In the window of that handshake's request,
                                                       so in the record of the frame that it starts
LINKS read during a handshake                          Bits 7:0 as STATUS: the previous value until
                                                       the edge on which STATUS changes. Bits 15:8
                                                       live
A stall that lasts past the end of a frame             The frame does not complete. Bits 7:0 keep
                                                       the previous frame's record and bit ``8+K``
                                                       stays high while link K refuses
Core reset in mid-frame with a refusal recorded        The window and the record clear and bits
                                                       15:8 fall. Bits 7:0 read 0 once the first
                                                       handshake after release has ended
APB reset in mid-frame with a refusal recorded         LINKS reads 0 after release. Bits 15:8
                                                       are live again in a read whose setup phase
                                                       ends on the third ``pclk`` edge after
                                                       ``apb_ready`` rises, or later. Bits 7:0
                                                       stay 0 until the frame completes, and its
                                                       handshake then brings the frame's record,
                                                       with the refusals before the reset
=====================================================  ===========================================

TAP
---

IEEE 1149.1, 4-bit instruction register, no boundary-scan register. ``tdo``
and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high
in Shift-IR and Shift-DR. ``trst_n`` resets the controller at once, drops
``tdo_en`` at once and releases the controller without delay, so hold ``tms``
high while you release it. Test-Logic-Reset reached by TMS keeps the held
MBIST answer, and only ``trst_n`` clears it.

============  ====  ======  ================================================================
Instruction   Code  Length  Data register
============  ====  ======  ================================================================
EXTEST        0000  1       Bypass
SAMPLE        0001  1       Bypass
IDCODE        0010  32      0x2505_3001, selected after reset
MBIST_CMD     1000  8       7 start, 6:4 lane, 3:0 macro; captures 0
MBIST_RESULT  1001  48      Response held by the TAP
BYPASS        1111  1       Bypass, captures 0
other               1       Bypass
============  ====  ======  ================================================================

The instruction register captures 0001.

MBIST commands
~~~~~~~~~~~~~~

Each Update-DR of MBIST_CMD sends one command to the core, which takes it
within three core cycles of the falling edge of TCK in Update-DR. This decides
whether a start meets a frame that is starting. The core answers within 8
core cycles of taking it (after the record sweep at the end of a run, about
80 more), and the TAP holds the answer for MBIST_RESULT. Spend at least 8 TCK
cycles in Run-Test/Idle between Update-DR and Capture-DR of MBIST_RESULT. A
command shifted in while the previous one is still being answered is
dropped.

======  ====================================================================
Bits    MBIST_RESULT
======  ====================================================================
2:0     State: 0 idle, 1 waiting, 2 running, 3 done, 4 aborted
9:3     Select that the record below answers
15:10   Record: lowest failing bit of the first failing read
23:16   Record: first failing address
24      Record: fail
25      Record: aborted
26      Record: done
27      Every record of every lane passed (state done only)
31:28   0
47:32   Core cycles of the last run, from its start to the last lane's done
        (8,715 for a whole run) or to the stop of an aborted run, saturating
        at 65,535
======  ====================================================================

Lane macros 0 to 7 are the boundary macros (bank 0 low and high of pair 0,
then pair 1, then bank 1) and 8 and 9 the line buffer's low and high halves.
A select with a macro field above 9 returns a record of zeros.

=================================================  ==========================================
Requests that meet                                 Outcome
=================================================  ==========================================
Start while a frame is in progress                 Records cleared, state waiting, no new
                                                   frame starts, the run starts once the frame
                                                   has completed and every stage is empty
Start while waiting or running                     Ignored; the answer shows the state
Start after done or aborted                        A new run, records cleared at once
Start while a snapshot handshake is open           If the core takes the start before the
                                                   edge on which it takes the snapshot, no
                                                   frame starts, STATUS bit 1 = 1 and bit
                                                   0 = 0, and the run starts. If it takes it
                                                   on that edge or later, the frame starts and
                                                   the run waits for its end, as for a start
                                                   during a frame
Record read before done                            done = 0, so never a pass
``trst_n`` or Test-Logic-Reset while waiting or    State aborted. Records whose test had
running                                            started and not ended show aborted. After
                                                   an abort while waiting they stay cleared.
                                                   Macros back to the data path, streaming
                                                   resumes
Core reset at any time                             State idle, records and cycles field
                                                   cleared
Core reset while a command's handshake is open,    The command is not carried out after the
or a command sent during the core reset            reset, and nothing starts. MBIST_RESULT
                                                   reads 0 (state idle, select 0), unless the
                                                   TAP took the answer before the reset. A
                                                   command sent within a few core cycles of
                                                   the release may be carried out, as one
                                                   sent after it
=================================================  ==========================================

A TAP reset that stops a run near its end leaves some records done. An abort
whose cycles field reads 8,709 or more leaves the 256-word macros' records
(macros 0 to 7) done, and one of 2,181 or more the 64-word macros' records
(8 and 9). Below these the records show aborted.

Resets
------

==========  =================================================================================
Reset       Seen at the ports
==========  =================================================================================
rst_n       ``pix_ready`` and every ``beamK_valid`` fall at once and stay low until after
            release, and beats in flight are lost. After release ``pix_ready`` rises only
            when a snapshot with enable set has arrived, and the next accepted beat
            starts a new frame. With no snapshot handshake open at the reset it rises on
            the 35th to 46th rising edge of ``clk`` after the release. A reset that meets
            an open handshake gives the 11th to the 71st edge. The APB side can answer
            the request from before the reset as soon as the new one rises, or, where
            its acknowledge is still up, the core waits for it to fall and a second
            handshake follows. These counts hold at 909 ps and 10 ns, and 46 and 71 occur
            only in bands of phases a few picoseconds wide. MBIST reads idle. The link
            record clears. A handshake that the reset cuts ends with the status word
            that the core held at the reset, or with 0 where the core had not yet seen
            its acknowledge, and the first handshake after the release brings a frame
            count of 0 and an empty link record.
presetn     ``apb_ready`` falls at once; registers read their reset values after release.
            LINKS reads 0.
            Streaming continues to the end of the current frame, then stops, because the
            next snapshot carries enable = 0.
trst_n      The TAP returns to Test-Logic-Reset with IDCODE selected and its held MBIST
            answer reads 0. A waiting or running MBIST run is aborted. Streaming and APB
            are unaffected.
==========  =================================================================================

Test ports
----------

=================  ===  =======================================================================
Port               Dir  Behaviour
=================  ===  =======================================================================
test_mode          in   0 in function and MBIST. 1 in scan: reset synchronizers bypassed, clock
                        gates open
scan_en            in   1 to shift, 0 to capture
scan_in[87:0]      in   Chain ``9*k+j`` is chain ``j`` of lane ``k``; chains 72 to 87 are the
                        top's
scan_out[87:0]     out  Chain outputs. Every scan flip-flop has only an inverting output, so
                        the data is inverted once for each flip-flop of the chain
=================  ===  =======================================================================

The chain lengths and their order are in the scan chain definitions that the
flow writes with the layout.
