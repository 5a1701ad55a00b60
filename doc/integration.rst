Integration notes
=================

``ids_top`` is delivered as a routed block with its LEF, Liberty views at
SS, TT and FF, netlist, SPEF, SDC by mode and GDS, built by ``make top``
from the lane's own views (``make lane``); the top's routing is still open
(see the README). The ports and their protocols are
in the interface reference.

Clocks and resets
-----------------

clk_core enters at the south-west corner and drives the whole clk_core
trunk through the clk_core/scan_clk mux there; its insertion delay to any
register is budgeted at 650 ps at SS, to match the compositor next door, and
measures 630.6 ps on ``top-route-30`` (518.6 ps at TT, 463.5 ps at FF), so
a neighbour balanced to the budget sees these registers up to about 70 ps
early at SS. The split of the latest path at SS is 26.7 ps for the port and
mux, 355.4 ps of trunk to the lane pin and 248.5 ps inside the lane.
clk_fab, pclk and scan_clk enter at their edges (north, east, east). The
functional clocks are asynchronous to each other and need no phase
relation. Each reset port is asserted asynchronously and must stay low for
the minimum length the interface reference gives; the die releases it
through its own synchronizers.

Test
----

In shift mode scan_mode and scan_en are 1, scan_clk runs at up to 100 MHz
and the video clocks vin0_clk to vin7_clk must be held low, because the
lanes' vin muxes select the test clock. Each lane's eight chains enter and
leave under that lane on the south edge; the top's own chains 64 to 71 and
the test controls are on the east edge. Chains invert an odd number of
times where their length is odd (``doc/test.rst`` gives the lengths).

Memory and power
----------------

The AXI4 port issues INCR bursts of 1 to 16 beats that never cross 4 KiB,
with the lane number as ID. Software must program each lane's field ring
and tile buffers in distinct regions: a lane reads back what it wrote and
relies on the interconnect to return one ID's data in order. Supplies are
on M8 and M9, which carry no signal or clock; the lanes draw about 3 W/mm2 with their SRAMs, so the chip's
bumps over the lane row should stand about 40 um apart, and the IR-drop
share of the die is 2.5% of the 3% budget.

What the top's sign-off leaves out
----------------------------------

The top's sign-off times each lane by its Liberty view, one a corner,
written from the lane's functional SDC; the command takes no view by mode.
In shift the lanes' scan pins and the chain heads in their video domain
therefore carry no timing at the top, and the lanes' internal paths are not
timed from the top's side. Flat timing of both netlists with their
extractions, in both modes at SS, TT and FF (``make measure-flat``, part of
``make signoff``), stands in and fails on a miss (``doc/measurement.rst``).
