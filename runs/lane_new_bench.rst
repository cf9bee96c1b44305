Lane, bench checks on the extended bench
========================================

The bench gained three MBIST runs (``test=mbist_stop`` and two rounds of
``test=mbist_bits``), which answer the checker mutants that had survived at
both levels. The lane's layout did not change, so its bench-driven checks
were run again on the lane configuration with ``--only``, one run for bench,
coverage and mutants and one for gate-level simulation:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PARTIAL pss_lane (not signed off)

=========================  =======================  =======================
Figure                     Lane sign-off run        Extended bench
=========================  =======================  =======================
Bench runs                 9                        12
Line coverage              98.6%, 355 of 360        99.7%, 359 of 360
Branch coverage            98.0%, 148 of 151        99.3%, 150 of 151
Mutants, all               28 of 30                 30 of 30
Mutants, control logic     16 of 20                 17 of 20
Gate-level runs            18 of 18                 24 of 24, synthesized
                                                    and final netlists
=========================  =======================  =======================

Three control mutants survive: a rising ``bist_run`` that no longer clears
the records, and two resets of the BIST path that the core synchronizer
makes redundant. The design review record gives the rule that would make
each observable.

A whole run of the lane on the extended bench followed and gave SIGNOFF PASS
(27 passed) in 24 minutes with 14 cores, with the same recorded figures as
run ``lane_signoff``: setup slack 0.0 ps where the entry lockup latches
borrow, hold +8.7 ps, 34.1 mW and an IR drop of 0.45%.
