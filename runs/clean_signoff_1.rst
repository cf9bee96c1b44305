First sign-off build from a clean checkout
==========================================

``make -j 2 signoff THREADS=8`` ran on a fresh clone of commit c15baca, with
``build`` linked to an empty folder. A first attempt at the commit before
stopped at once: the top's synthesis had no rule ordering it after the lane's
timing views, which a serial make had hidden. Commit c15baca added that
dependency, and the run then built everything from the committed files:

==============================  ==========================================
Step                            Result
==============================  ==========================================
Kit views, script tests         Passed (``make test``)
Lane, synthesis to GDS          2.5 minutes
Lane views, three corners       Written, one session each
Lane equivalence, floorplan     Passed
Top, synthesis to GDS           12 minutes, scan chains traced (88)
Lane sign-off (``-j 6``)        SIGNOFF FAIL, 28 passed, ``record`` failed
Top sign-off                    Not run: make stopped at the lane's failure
Project checks                  Not run
==============================  ==========================================

The whole run took 34 minutes. Every layout file came out byte for byte the
same as in the working build: the lane's final DEF, its timing views, the
top's synthesized netlist and final DEF. Only the merged GDS files differ, in
the time stamps that the merge writes.

The lane's only failure was the record check:

.. code-block:: text

   FAIL  record       16 of 18 items passed
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_peak_from_ns, bench_peak_to_ns
         power_mw: 38.549, recorded as 34.136 (within 0.683)

The power window figures were new, and the power figure had moved to the
MBIST workload (``runs/peak_power.rst``). Every other check passed, among
them power (38.55 mW) and IR drop (0.539% against 0.6%). The lane's whole run
with ``--record`` then wrote the new figures to ``runs/signoff.csv`` and gave
SIGNOFF PASS (29 minutes with 6 cores).

A clean build therefore reproduces the layouts exactly and needs about 15
minutes to both GDS files. Sign-off takes the rest: about half an hour for the
lane, beside the top's layout, and over two hours for the top. What this run
did not show, the top's sign-off and the project's checks from a clean
checkout, is left to the next clean run.
