Lane static drop: the grid over the small SRAMs
===============================================

The lane holds 0.5% of static drop (``signoff/ids_lane.limits.toml``). Its
first whole sign-off (``lane-signoff-2``) read 2.48% (17.3 mV) at the
vector SRAMs in the south-east corner and 0.89% at the worst cell. These
runs are ``signoff run signoff/ids_lane.toml --only power,ir`` on lanes
built with each grid in its own build folder.

The sign-off's drop analysis feeds each SRAM's 2 mW at the centre of the
macro. The current then runs along the SRAM's M4 supply bars (0.096 um
wide, about 5 ohm per um) to the nearest M5 strap, down that strap (0.12 um
wide, about 3.9 ohm per um) to the nearest M6 strap, which is a supply pin
and an ideal source. The vector SRAMs (fakeram7_64x28) are 6 um tall with
nine bars a rail, so their current crowds into a few of them, and they
dropped the most in every run. The report's current file
(``ir/VDD.current.csv``) shows the path: 0.9 mA along one bar from the
centre to a strap 0.9 um away, then 2.2 mA through one M5 to M6 via.

=================================== ========== ========== ======= =========
Grid                                VDD        VSS        Setup,  Report
                                                          hold
                                                          (flow)
=================================== ========== ========== ======= =========
M5 0.12 um and M6 0.288 um, both    2.48%      --         +17.5,  lane-
every 5.4 um                                              +6.7    signoff-2
M5 every 2.7 um, M6 0.576 um wide   1.38%      1.40%      +13.9,  lane_ir
                                    (9.6 mV)   (9.8 mV)   +5.8
and a VDD and VSS pair of 0.12 um   1.08%      0.94%      +19.6,  lane_ir3
over the centre of each vector      (7.6 mV)   (6.6 mV)   +7.0
SRAM and of the FIFO's register
file, every 1.35 um over them
M6 0.288 um every 2.7 um, centre    0.40%      0.52%      +15.4,  lane_ir4
pair 0.312 um wide                  (2.8 mV)   (3.7 mV)   +0.3
=================================== ========== ========== ======= =========

The folders are under ``build/signoff/``. Every lane routed with no router
markers. Power was 161.6 to 162.3 mW in each run. After the centre pair the
largest term was the run along the M5 strap to an M6 strap up to 3.5 um
away, so the M6 straps stand twice as close, at the same metal share as the
wide straps they replace. The fourth grid missed on VSS by 0.02 points at the upper vector row, whose
centre lies 0.34 um above a VSS strap and which draws its current through
one M5 to M6 via (2.1 mA). The two whole sign-off runs that followed finished
the grid:

=================================== ========== ========== ============
Grid                                VDD        VSS        Run
=================================== ========== ========== ============
centre pair 0.408 um wide           0.600%     0.579%     lane-
                                    (clock     (clock     signoff-3
                                    buffer)    buffer)
M5 straps every 1.35 um             0.321%     0.478%     lane-
                                    (2.25 mV)  (3.34 mV)  signoff-4
=================================== ========== ========== ============

With the wider pair the vector SRAMs no longer led, and two clock buffers
did, whose current ran 1.7 um along an M2 rail (about 46 ohm per um) to the
nearest via stack. With M5 straps, and so the stacks, every 1.35 um, both
rails pass, the worst again at the vector SRAMs. The closer straps cost the
lane's setup 7.6 ps at the flow's extraction (+14.7 to +7.1 ps).

The worst standard cell, a clock buffer each time, dropped 0.48% in
``lane_ir``, 0.36% in ``lane_ir4`` and 0.60% in ``lane-signoff-3``
(``ir/NET.voltage.csv``). The analysis
puts each SRAM's current at one point, so these figures are estimates of a
real SRAM's drop, which spreads its current over all its bars.
