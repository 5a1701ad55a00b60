Lane sign-off: SIGNOFF PASS
===========================

Run ``lane-signoff-5`` is ``signoff run signoff/ids_lane.toml -D
build=build/f --record`` on the lane of ``lane-route-13``. It ends with
SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote ``runs/signoff.csv``). It took
33 minutes.

================ ==================================================
Figure           Value
================ ==================================================
Setup, hold      +20.5 ps, +6.2 ps (worst over SS, TT, FF, func and
                 shift)
Static drop      0.478% (3.34 mV) on VSS, 0.321% on VDD, at the
                 vector SRAMs
Power            162.0 mW (TT, the workload's activity)
Cells            101,681 at synthesis; 18,395 um2 of cells routed
Wire             787,823 um
================ ==================================================

Against ``lane-signoff-4``, the lane's reset ports and ``csr_rdata`` get a
buffer at their pins that repair leaves in place, and both ends of the video
budget count from the clock at the lane's pin, the budget's end 0.3 ns
later (``constraints/ids_lane_func.sdc``). The report's verdict lines are in
``doc/signoff/ids_lane.txt``.
