Release 1.1: the MBIST edge mend in the ECO of the routed top
=============================================================

Release 1.0 and the first 1.1 layout carry two faults at the MBIST
controller's edges. STATUS bits 0 and 1 could disagree with the frame start,
because STATUS held the MBIST state of the moment the snapshot request rose
while the frame start used the state at the acknowledge. A core reset while
a TAP command's handshake was open carried the command out again, because
the reset cleared the controller's request synchronizer and acknowledge
while the TAP still held its request. The mend is part of
``eco/pss_top_1_1.patch`` and of the same ECO of the routed 1.0 top as the
LINKS register (``runs/top_eco.rst``). The figures below come from the
layout of commit 703c2b8 at the flow's own extraction.

What was patched
----------------

- ``pss_snapshot.sv``: the MBIST state is sampled on the edge that takes
  the snapshot, and the frame start decision of that edge is kept in a new
  flop (``status_go``).
- ``pss_apb_regs.sv``: STATUS and the LINKS record are copied in step 4 of
  the handshake, when the APB side sees the request fall. Bit 0 is the
  core's decision, bit 2 the shadow's enable.
- ``pss_mbist_ctrl.sv``: the controller leaves a core reset in its settle
  state, so a request that is high on the first edge after the release is
  answered with the idle state and not carried out. The request
  synchronizer has no reset.
- The bench: case A in the ``mbist`` run (10 MBIST runs with random link
  readies, STATUS read in the frame after each), case B in the ``config``
  run (20 starts swept across the snapshot that follows a one-row frame,
  STATUS read back to back), and core resets with TCK stopped after
  Update-DR, with TCK running, and with a command sent during the reset in
  the ``resets`` run.

On the 1.1 sources without the mend the new checks fail:

.. code-block:: text

   ERROR: STATUS 0x00030006 in frame 4 after an MBIST run, expected 0x00030005
   STATUS wrong in 6 of 10 frames after an MBIST run
   ERROR: STATUS 0x005d0005 in 3 reads from cycle 29658 says its snapshot starts frame 94, but no frame started
   ERROR: MBIST state 2, record 0x00000, cycles 1006 after a core reset with the start held, splitter disabled, expected idle, 0 and 0

With the mend every run passes. The ``resets`` run now reads STATUS 64
beats into the second frame after a core reset, because STATUS changes only
when the handshake ends, 20 to 30 ns after the frame has begun.

Registers and edits
-------------------

The comparison of every register's fan-in cone in the 1.0 and patched
netlists finds 50 added registers (the 49 of LINKS and ``status_go``) and
the changed registers of STATUS, the APB read data and error flag, TAP data
register bits 28 and 29, the snapshot's MBIST sample, and the MBIST
controller's command state, acknowledge and request synchronizer. Synthesis
names a flop after its type, so the synchronizer stages that lost their
reset, and the command state bit whose reset value changed, returned under
new names; the comparison gives them their 1.0 names.

==========================================  ========================================
Changed registers                           Edit
==========================================  ========================================
29 STATUS bits                              D gate kept, its changed inputs taken from
                                            start nets of the same function or copies
STATUS bits 2, 19 and 29, APB read data     old D XOR delta (26 XOR gates, 61 delta
bits 15:0 and error flag, TAP data          gates)
register bits 28 and 29, MBIST command
state and acknowledge, snapshot's MBIST
sample
MBIST request synchronizer, two stages      new input directly, two reset gates
                                            swept
APB acknowledge, MBIST state bit 2 and      delta constant 0, D kept
``bist_run``, splitter issue count bit 1
==========================================  ========================================

Patching every changed register as old D XOR delta changed 1,504 nets by
the DEF count, because each of STATUS's 32 flops, whose capture enable
moved, needed its own XOR and delta gates. Keeping each STATUS flop's D gate
and moving only its changed inputs brought that to 1,173 on one layout, but
the sign-off command's equivalence check then found ``u_apb.status[19]``
and ``u_apb.status[29]`` wrong: the 1.0 layout had swapped like pins and
rebuilt inputs of their gates. A gate is now reconnected only where every
input pin of the routed database still reads its synthesized net, directly
or through buffers, and those two are patched, as is bit 2, whose
D gate is of another kind in the patched netlist.

Cells, nets and slack
---------------------

==============================================  ===========
Change against the 1.0 database                 Count
==============================================  ===========
Cells added                                     852
of which new flops                              50
of which cone and input copy gates              174
of which patch gates (delta and XOR)            87
of which spares and their tie cells             192
of which beam ready input buffers               8
of which clock leaf buffers                     4
of which repair buffers                         337
Cells removed (swept reset gates)               2
Start cells resized or moved                    0
Nets new, removed or rerouted (DEF count)       1,358 (1,360 by the
                                                sign-off command)
==============================================  ===========

The nets are 692 new, 2 removed, 252 with changed pins and 414 whose wiring
the router moved. **The ECO's goal of 1,200 nets is missed.** The route
stage left 1,109 changed nets, and the finish stage's five passes added the
rest: its third pass found setup misses on the extracted wires of the LINKS
record's long paths and added 102 buffers. Three other runs of the same
edits, with the ECO stage's setup repair allowed to buffer on the estimate,
with fewer of its buffers, or sizing only without the start nets reused,
gave 1,368, 1,253 and 1,244 nets. How many repair buffers the long new wires
take varies by a hundred nets between runs, and none of these fits the goal.

=========================  ================  ================
Path group (slow / fast)   Before            After
=========================  ================  ================
Beam ready setup           +17.8 / +235.3    +10.6 / +225.3
Beam ready hold            +106.8 / +47.3    +51.3 / +16.9
APB read setup             +4,305.8 / +4,610.3  +4,245.0 / +4,582.2
Whole top setup, func      +17.8             +10.6
Whole top hold             +10.1 (fast)      +8.6 (fast)
=========================  ================  ================

The top chains hold 375 to 407 flip-flops, and every scan enable copy reads
241.3 ps or less with ``scan_en`` free.

The ECO pictures in ``runs/`` are drawn from the later layout of
``top_eco_start_nets``.

Sign-off
--------

The sign-off command ran whole on this layout in the working build
(``signoff run signoff/pss_top_eco.toml --record -j 12``, 1 h 35 min), and
wrote its figures to ``signoff.csv``. The lane's whole run in the same
build passed (29 passed).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
         note: clock_tree: frozen.except allows 102 changes
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        87 of 87 items passed
   FAIL  electrical   33 of 37 items passed
         fail slew/func/SS: 1 pins over; worst eco_delta_32/A1 0.3 ns (at most 0.25)
   PASS  ir           2 of 2 items passed
   FAIL  goals        8 of 9 items passed
         fail nets_rerouted: 1360 (at most 1200)
   SIGNOFF FAIL pss_top_eco (not signed off): 28 passed; failed: electrical, goals

The electrical miss is one pin at the slow corner (0.2454 ns at the typical
one): the delta gate ``eco_delta_32`` reads ``net57023``, which the held
start buffer ``max_length57023`` drives at x 65 um, at x 385 um, so the
ECO's wire extends that net 320 um east. The finish stage holds start
drivers and read the pin within the limit on its own extraction. An earlier
run on the layout before the gate reconnections were checked also failed
equivalence on ``u_apb.status[19]`` and ``[29]`` and, through them, three
gate-level bench runs, which led to the check of the database's pins.

The project's checks on the final netlists passed: scan shift through all
88 chains, the four-state reset check, the block BIST through the TAP with
the planted fault, the layout targets (summed IR drop 2.108% at peak and
2.635% at 1.25 times peak), every check's bad-input test, and flat timing
across the hierarchy:

.. code-block:: text

   flat_timing: mode     corner    setup WNS    setup TNS   hold WNS     skew
   flat_timing: func     slow           25.9          0.0       26.4     81.5
   flat_timing: func     fast          237.6          0.0        1.1     78.2
   flat_timing: PASS, 8 sessions

The hand-off views were not written from this layout, and the top's DRC
deck was not drawn with other seeds.
