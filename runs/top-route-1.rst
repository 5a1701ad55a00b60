Top routing: the band above the lanes
=====================================

The top's first global routes (runs ``top-grt-1`` to ``top-grt-3``) took the
clock tree of run ``top-cts-3``. With 15% of every layer held back, 401
tracks overflowed, 357 of them on M6, all in a band 0 to 25 um above the
lanes' north edges, where each lane's 580 strip-facing pins come up. M6
without a reserve left 68, and the hold repair that followed, which puts
its buffers beside the lane pins, raised it to 351 edges over the reserve.
With 5% held back the full route had 11 and the stage ended with 104 edges
over the reserve, every one with free tracks (the router's count of edges over the reserve). The stage now
counts such edges apart from overflow, and went on to detailed routing.

Run ``top-route-1`` routed for four rounds and stopped with 7,000 markers (log lines in ``tools/log_excerpts.rst``, run ``top-route-1``).

Counted by place, 5,200 lay between y = 240 and 260 um, over every lane's
pin span, and 750 around the twelve buffer macros at the north edge. The
extraction then refused the layout for its 1,480 shorts, so the run has no
routed timing. At global route the top missed setup by 305 ps (TNS
-56,365 ps) and met hold in both modes.

Two causes are addressed in run ``top-route-2``. Repeaters and hold buffers
of the lane inputs were packed against the lane pins: placement now keeps a
band of 4 um above each lane free of cells. The buffer macros stood 4 um
apart with all 212 pins of each facing the next macro's side: the gap is now
12 um.

Run ``top-route-2`` (with new top RTL from synthesis, and the scan_clk
inputs of the clk_fab and pclk muxes moved ahead of the strip's delay
cells, see ``top-cts-3.rst``) met hold in both modes from the clock tree on
and left no overflow at global route (10 gcell edges into the reserve), but
detailed routing still stopped with 8,381 markers after five rounds (log lines in ``tools/log_excerpts.rst``, run ``top-route-2``).

The band of cells did not move them: of the markers in the router's last
report, 8,633 lie between y = 241 and 260 um, just above the band, and
2,030 around the buffer macros. The cause is the lanes' 580 strip-facing
pins each, all on M5 within 118 um of each lane's north edge, whose wires
all turn onto M4 and M2 in the same few microns of the strip. Spreading the
lane pins over the whole lane width and along more of the strip's height,
and routing the strip buses on M6 and M7, are the next changes; neither has
been tried. The extraction refused the layout (2,897 faults), so the top has
no routed timing.

============================ ============= ============= =============
Figure                       top-route-1   top-route-2   Limit
============================ ============= ============= =============
WNS at global route (ps)     -305.2        -163.3        0
Hold at global route (ps)    0.8           7.2           0
Router markers               7,000         8,381         0
Hold buffers, area share     ~             13.9%         7%
SLVT cells                   ~             22.4%         28%
============================ ============= ============= =============

Hold buffers are 12,040 cells and 1,014 um2 at the top. Most sit on the
AXI inputs and on the paths into the lanes' strip-facing pins, whose views
ask for hold against the lanes' own clock latency.

Run ``top-route-3`` repeated the flow after the scan pins moved under their
lanes and with the views of run ``lane-route-7``. The clock tree then
missed setup by 39.8 ps and global route by 92.7 ps (TNS -6,831 ps), with no
overflow (31 edges into the reserve) and hold met in both modes. Detailed
routing stopped with 12,060 markers, 8,813 of them between y = 241 and
260 um and 2,067 around the buffer macros, so the cause above stands. Hold
buffers are 8,309 cells, 9.8% of the standard-cell area, and SLVT cells
23.4%. The lanes' registers are clocked at 646.9 ps on average at SS.
