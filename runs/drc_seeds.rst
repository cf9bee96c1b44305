DRC windows and mutants on other draws
======================================

The sign-off command runs the kit's DRC deck on a sample of windows and
draws its bench mutants by seed, so the release run judged one draw of
each. These runs draw others with ``--seed``, each into its own folder:

.. code-block:: text

   signoff run signoff/pss_lane.toml --only drc,mutants --seed N --out build/signoff/lane-seed-N

Lane
----

The lane's layout is the same in releases 1.0 and 1.1. Each draw ran the
deck on 40 of the lane's 198 windows.

=====  ================  ==============================  ===========================
Seed   DRC violations    Stock-rule markers (not judged)  Mutants killed, all / control
=====  ================  ==============================  ===========================
1      0                 15,085 in 11 rules              96.7% / 90.0%, pass
2      0                 13,750 in 10 rules              90.0% / 90.0%, pass
3      0                 15,297 in 11 rules              83.3% / 100.0%, fail (85%)
=====  ================  ==============================  ===========================

No draw found a DRC violation. The three draws left these mutants alive:

- seed 1: ``pss_lane_bist_checker.sv:45`` (``node_index[480]`` stuck at 1),
  ``pss_lane_bist_checker.sv:44`` (``node_any[113]`` stuck at 0),
  ``pss_lane_bbuf.sv:142`` (``write_pair == 2'(p)`` stuck at 1);
- seed 2: ``pss_lane_round.sv:50`` (a bit of the constant in
  ``row == 3'(index)``), ``pss_lane_bist_checker.sv:44`` and ``:45``
  (priority-tree nodes stuck at 0), ``pss_lane_ramp.sv:44`` (a reset stuck
  inactive), ``pss_lane_bist_sequencer.sv:136`` (``!rst_n`` stuck at 0);
- seed 3: ``pss_reg_slice.sv:26`` (``main_valid`` stuck at 1 in
  ``main_free``), ``pss_sram_rf64x64.sv:42`` (``re`` stuck at 1 in the
  macro's read enable), ``pss_lane_input.sv:26`` (``empty`` of the input
  slice), ``pss_lane_bist_checker.sv:44`` (a tree node), ``pss_lane_bist.sv:80``
  (``sp_finished`` stuck at 0).

The bench then gained three tests (``tb/pss_tb.sv``): overlap 7 through the
rounding stage, a search of the MBIST failing-bit encoders with one stuck
cell per macro over sixteen rounds, and core resets at the end of each March.
They kill 7 of the 13 survivors. Run again with the same draws:

=====  ==============================  ==============================
Seed   Before                          After
=====  ==============================  ==============================
none   100% / 85.0%                    100% / 85.0%
1      96.7% / 90.0%                   100% / 95.0%
2      90.0% / 90.0%                   100% / 95.0%
3      83.3% / 100%, fail              86.7% / 100%, pass
=====  ==============================  ==============================

The six left change nothing that the specification defines at the ports;
the design review record lists each with the rule that would show it.
The encoder search exercises about 60% of the killable mutants inside one
priority encoder, so other draws may still find survivors there.

Top
---

The top's draws of seeds 1, 2 and 3 were started on the ECO's first layout
beside its sign-off run and stopped before the deck had finished, to give
that run the cores. The ECO's layout has changed since (commit e717397), and
no draw has run on it. They are open.
