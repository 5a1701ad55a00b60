Lane rebuilt from synthesis on new RTL
======================================

Runs ``lane-route-6`` and ``lane-route-7`` took two later versions of the
lane RTL from synthesis to GDS, each with one call of ``make lane`` and no
change to the flow. The first closed the filter paths that had missed by
60 ps at placement. The second is the lane that the views, the GDS and the
clock figures in the implementation document come from.

=============================== ============= ============= =============
Figure                          lane-route-5  lane-route-6  lane-route-7
=============================== ============= ============= =============
WNS at placement (ps)           -60.5         -6.6          -9.0
WNS at the clock tree (ps)      -57.4         8.9           -34.2
WNS at global route (ps)        -52.1         13.2          -8.6
WNS routed, extracted (ps)      -48.6         16.9          2.3
TNS routed (ps)                 -3,117.4      0.0           0.0
Hold routed, worst (ps)         9.1           8.2           5.4
Router markers                  0             0             0
Cell and macro area (um2)       24,316        24,575        24,726
=============================== ============= ============= =============

In ``lane-route-7`` the clock check passed in both modes (clk_core 253.6 ps
and 23.8 ps of skew at SS, scan_clk 41.8 ps of skew at FF), with five vin
delay cells. Hold buffers are 1,913 cells, 0.83% of the standard-cell
area, and SLVT cells are 15.4% of the cells.

The clock tree's slack moved by 43 ps between the last two runs on small
RTL changes, while the routed slack stayed positive in both; the repair on
extracted wires after detailed routing closes what the estimates leave.
The scan chains were stitched in this run's placement, so shift-mode hold
through them was repaired and checked with the rest (5.4 ps at FF), and the
check that every end is timed, left out of the stages after placement while
``scan_in`` had no load, passes again on the routed lane and is back in the
stages. Not checked: the GDS against sign-off's decks, and the SRAM macros'
timing beyond their typical-only views, so figures on SRAM paths are
estimates.
