Top routes 38 to 45: RVT HB hold cells and what they needed
============================================================

``top-route-36`` met every stage and sign-off's slack, but its hold buffers
took 8.24% of the top's cell area against the limit of 7%: hold repair,
given LVT ``HB`` cells, took none and built hold from ``BUFx2`` and
``BUFx4``. The trial ``top-route-37`` with RVT ``HB`` cells took 5.35% and
failed only flat setup, by 4.1 ps at ``axi_wstrb[9]``, a gate after the W
valid register with ``HB`` cells on both sides (``runs/lane-route-18.rst``).
These runs keep RVT ``HB`` cells and mend what they broke, at its cause.
All were built on ``lane-route-18``, whose views did not change. Flow figures
are the stages' own summaries and end reports; the probes named below were
run by hand in a scratch folder with the layout tool's timer, reading a
stage's database with the flow's own procedures, and are not kept.

Runs
----

``top-route-38``: ``axi_wstrb`` a register of its own (commit 6ee8a28 has
the final form), RVT ``HB`` cells. The clock-tree stage failed setup at 8
ends, worst -10.6 ps:

- ``scan_out[5]``, lane 0's chain 5, in func at SS against its bound of one
  clk_core period: the lane takes 402 ps, hold repair put ``HB3``, ``HB4``
  and ``BUFx2`` cells on it for shift hold at FF (240 ps at SS), and the
  port buffer 41 ps.
- ``g_lane[0].u_lane/mreq_ready``, -8.1 ps: the arbiter's relay register
  stood at x = 522 um, 440 um east of lane 0's pin, with 359 ps of repeaters
  to the pin.
- ``axi_wready`` into the ``axi_wdata`` enables, -4.1 ps, with the strobe's
  clear on ``axi_wready`` as 16 more loads. The strobe now loads at
  ``w_pop`` alone, as the data does.

``top-route-39`` (not kept): strip registers whose output reaches one lane
input and nothing else were held above that pin during placement. The
relays then met by 66 to 76 ps, but the strip's mean clock arrival went
from 629.0 to 664.0 ps at SS against the lanes' 584.5 ps, and
``mflush`` into lane 0 failed by 24.7 ps; taken out.

``top-route-40``: four LVT ``BUFx2`` cells behind every lane scan output
(``lane_scan_output_delay_cells``). The probe on the placed design put one
cell at a time behind lane 0's ``scan_out[6]`` (76 ps short of shift hold
at FF, 234 ps of func bound left at SS) and read the cost at SS for each ps
gained at FF: RVT ``HB1`` to ``HB4`` 2.4 to 2.8, LVT ``HB`` 2.3 to 2.5, LVT
``BUFx2`` 2.3 (52 ps at SS, 23 ps at FF). Four leave about 25 ps of the
bound. Every scan output then met (worst +9.6 ps); the stage still failed
on two long wires, ``mflush`` into lane 0 (-12.9 ps) and lane 7's
``mreq_addr[4]`` into the arbiter (-2.9 ps).

``top-route-41``: signal wires estimated at M4 along x and M5 along y
before global routing (``signal_estimate_layers``). On ``top-route-37`` the
router put 59% of the top's wire on M4 and M6 and 17% on M3 and M5 (read
from the routed DEF), and the global routes read ``mflush`` and
``mreq_ready`` of lane 0 25 and 19 ps faster than the placement estimate,
which takes the kit's one figure for all signal wires, close to M3's. The
clock-tree stage passed (+8.4 / +6.6 ps). The global-route stage failed
hold at 10 ends by up to -17.2 ps: ``u_axi_error_crossing.request`` (clk_fab)
into ``u_request_sync.meta`` (pclk) in shift at FF. The probe on the global
routes put the pclk registers 203 ps after the clk_fab registers there (108
ps on ``top-route-37``): the placer had put the pclk mux at x = 972 um,
300 um east of the strip tap that feeds its test clock and 190 um east of
most of its 208 registers (median x = 778 um), so the test clock ran out to
it through two trunk repeaters and came back through the tree. Hold repair
could not add that delay within the crossing's func bound of one clk_core
period.

``top-route-42`` (not kept): delay cells ahead of the clk_fab mux's test
clock input, to bring the clk_fab registers to the mean arrival of all
registers at FF in shift. Four went in, and the AXI read-data inputs, whose
capture registers come about 80 ps after the reference register in the
clk_fab tree, needed more hold delay than their func budget leaves: setup
failed by 6.8 ps at ``u_axi.r_data[87]``. Taken out.

``top-route-43``: the pclk mux placed 2 um west of the strip tap, its test
clock input on the tap and its pclk input fed from the port buffer through
trunk repeaters, as the clk_fab mux is (DR-44). The clock-tree and global
route stages passed (+4.0 / +6.0 and +8.4 / +6.2 ps). The routed stage read
setup -82.8 ps at 163 ends on its extraction before any repair: lane 1's
``mwr_data`` into ``u_write_bus.capture_data`` with five ``HB2``/``HB3``
cells (393 ps at SS). The strip's latest clock pin came at 723.3 ps on the
global routes and 632.4 ps on the extraction (698.5 and 617.9 ps on
``top-route-37``): the global routes' estimate, from the layers' own
values, put the strip clock about 90 ps late, and hold repair there padded
paths from the lanes into the strip by that much.

``top-route-44``: the global-route stage reads the kit's extraction rules,
so that its estimates foretell the extraction. Its hold repair added 1,670
cells (3,692 in ``top-route-41``), and it failed setup by 2.2 ps at two of lane
7's write-data captures after the incremental routes of the repair's
changes.

``top-route-45``: a last setup pass on the updated global routes that only
sizes cells. The extraction then read -0.2 ps before the routed repair
(-82.8 ps on ``top-route-43``).

Result
------

=========================== ================ ================
Figure                      top-route-36     top-route-45
=========================== ================ ================
Clock tree, setup / hold    +1.9 / +6.4 ps   +4.0 / +6.0 ps
Global route                +1.3 / +6.0 ps   +13.4 / +6.6 ps
Routed                      +9.5 / +10.1 ps  +10.8 / +8.2 ps
Hold buffers                8.24%            4.52%
SLVT share of cells         26.17%           14.59%
Flat SS func setup (flow)   +4.1 ps          +11.4 ps
=========================== ================ ================

Hold buffers and the cell mix are ``make measure-top``; the 4.52% counts the
256 cells behind the lane scan outputs (1,235 cells at the lane boundary,
537 at SRAM pins, 338 on scan crossings, 2,220 others). Flat timing is
``make measure-flat MEASURE_FLAT_PARASITICS=flow`` on the routed stages'
extraction: all six sessions pass, hold +5.0 ps at FF. The whole sign-off
of this layout is ``top-signoff-11``.
