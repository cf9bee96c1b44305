Peak power on both workloads
============================

The specification takes peak power as the higher of two workloads: every lane
streaming checkerboard dose with full overlap, and MBIST with every macro
active. Both were measured at each level with the sign-off command's own power
check, on the final netlists with extracted parasitics, at the typical corner.
Each workload is averaged over a steady window that the bench prints as the
figures ``peak_from_ns`` and ``peak_to_ns``:

- Streaming (``test=workload``, mode ``func``): two whole frames of 72 rows,
  2,343 to 18,543 ns.
- MBIST (``+test=peak_mbist``, mode ``mbist``): one MBIST_CMD start on all 80
  macros with TCK at its constrained 40 ns, from 200 cycles after the command
  to 100 cycles before the run's end, 3,308 to 10,728 ns.

The runs used ``signoff run --only power`` on the layouts of commit 2ca644d
(lane unchanged since 4978349), with ``-D power_workload`` and
``-D power_mode`` choosing the workload. The top's runs count each lane with
a fixed power, 34.14 mW from the lane's earlier run for streaming and 38.55 mW
for MBIST, so the top's own cells are the total less the lanes.

Lane
----

=========================  ==============  ==============
Power (mW)                 Streaming       MBIST
=========================  ==============  ==============
Logic (sequential)         3.92            4.79
Logic (combinational)      0.18            3.22
Clock network              2.15            1.74
Macros                     28.03           28.80
Total                      **34.28**       **38.55**
=========================  ==============  ==============

The macros carry the locked 3.0 mW for each 256x64 SRAM and 2.0 mW for each
64x64 register file, plus their Liberty power. MBIST toggles the data
generators and comparators of all ten checkers in every cycle, which gives
3 mW more of combinational power than streaming.

Top
---

=========================  ==============  ==============
Power (mW)                 Streaming       MBIST
=========================  ==============  ==============
Top's own logic            7.98            7.84
Top's clock network        4.46            4.46
Eight lanes                274.24          308.39
Total                      **286.7**       **320.7**
=========================  ==============  ==============

The top's own cells draw about 12.4 mW on either workload. The lanes set the
difference.

Result
------

MBIST is the peak at both levels: 38.55 mW a lane and 320.7 mW for the block,
12% above streaming. ``signoff/pss_lane.toml`` and ``signoff/pss_top.toml``
therefore name ``+test=peak_mbist`` in mode ``mbist`` as the power workload,
and both levels' IR checks run at that power. At the top the command takes
each lane's power from the lane's own run, which is then the MBIST figure.

Not covered: glitch power (the activity comes from a zero-delay simulation),
and the SRAMs' power beyond the fixed figures of the limits and their Liberty,
which the command notes as estimates.
