Integration notes
=================

``ids_top`` is delivered as a routed block with its LEF, Liberty views at
SS, TT and FF, netlist, SPEF, SDC by mode and GDS, built by ``make top``
from the lane's own views (``make lane``). The top is routed
(``top-route-45``) but not signed off, and its open items are listed in the
README. The ports and their protocols are in the interface reference
(``doc/interface.rst``).

The die is 1335.28 x 400 um (``flow/top/settings.tcl``, confirmed by the
DIEAREA of ``build/ids_top/detail_route.def``). Lane N (N = 0 to 7) is
placed at x = 7 + N x 166.16 um, y = 8 um, which is a lane width of
158.16 um plus a channel of 8 um per step (``flow/top/floorplan.tcl``).
Unless stated otherwise, the coordinates below are in um from the die's
south-west corner.

Hand-off files
--------------

``make handoff`` writes one folder a level under ``build/handoff`` from the
level's routed stage, with a ``SHA256SUMS`` list in each:

=========================== ===================================================
File                        What it is for
=========================== ===================================================
``NAME.odb``                the routed database, with the flow's placement,
                            clock trees, routing and fill, for an ECO or a
                            re-extraction in the same tools
``NAME.gds``                the layout; the top's has the lanes' GDS merged in
``NAME.lef``                the abstract for placement and routing at the next
                            level: outline, pins and their layers, blockages
``NAME_ss.lib`` ...         timing views at SS, TT and FF, each written in a
``NAME_ff.lib``             session of its own from the functional SDC without
                            the input driver
``NAME.v``                  the routed gate netlist, for flat timing and
                            equivalence
``NAME_ss.spef`` ...        parasitics of the routed nets for each corner; the
``NAME_ff.spef``            kit's extraction rules hold one corner, so the
                            three files are one extraction under three names
``NAME_func.sdc``,          the constraints of the functional and the shift
``NAME_shift.sdc``          mode; they source the sign-off command's
                            ``sdc.tcl`` for ``at_mean_arrival``
=========================== ===================================================

``make signoff`` adds, at the top of ``build/handoff``, ``timing.rst`` (timing
by level, mode and corner from the sign-off runs and flat timing, and each
clock's insertion, skew and split, written by ``scripts/timing_tables.py``)
and each level's ``hold_buffers.rpt`` (hold buffers by cause, from
``make measure-lane`` and ``make measure-top``).

Pin map
-------

The floorplan script places the groups by region and lets the pin placer
choose the place of each pin within its region. The horizontal layer is M4
and the vertical layer is M5. The last column gives the span that the pins
of each group actually occupy in the PINS section of
``build/ids_top/detail_route.def`` (``top-route-45``). That section holds
835 pins, and each of them is on the layer given in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 26 30

   * - Group
     - Edge
     - Layer
     - Region in ``floorplan.tcl``
     - Placed in ``detail_route.def``
   * - ``axi_*`` (420 pins), ``clk_fab``, ``rst_fab_n``
     - north
     - M5
     - 300 um centred on the die, x = 517.64 to 817.64
     - ``axi_*`` x = 517.644 to 817.068, ``rst_fab_n`` x = 742.572,
       ``clk_fab`` x = 793.068
   * - ``apb_*`` (86 pins), ``pclk``, ``rst_apb_n``, ``scan_mode``,
       ``scan_en``, ``scan_clk``, ``scan_in[71:64]``, ``scan_out[71:64]``
     - east
     - M4
     - y = 20 to 240
     - ``apb_*`` y = 20.172 to 239.916, ``scan_en`` y = 20.076,
       ``scan_in[71:64]`` y = 20.364 to 21.036, ``scan_mode`` y = 100.524,
       ``scan_clk`` y = 230.892, ``scan_out[71:64]`` y = 230.988 to
       231.660, ``rst_apb_n`` y = 231.756, ``pclk`` y = 231.852
   * - ``vinN_clk``, ``vinN_data[19:0]``, ``rst_vinN_n``,
       ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]`` (38 pins a lane)
     - south
     - M5
     - under lane N, from its x + 10 to its x + 148.16
     - See the table below
   * - ``clk_core``
     - west
     - M4
     - y = 4, half the south margin
     - (0.042, 3.996)
   * - ``rst_core_n``
     - south
     - M5
     - middle of the edge, x = 667.64
     - x = 667.644

``rst_core_n`` is placed at the middle of the south edge, so its bound of
one clk_core period reaches both end lanes. A lane's chains have their pins
under the lane rather than on the east edge, because in the functional mode
they keep the same bound, which 1.3 mm of strip to lane 0 cannot meet. From
the pins the chains cross the lane on M7 to its north edge.

Within each lane's region the pins of ``top-route-45`` are grouped as
follows. In every lane the video data, the reset and the video clock come
first, in the western part of the region, and the sixteen scan pins lie
further east. Lane 0, for example, has ``vin0_data`` at x = 56.844 to
67.404, ``rst_vin0_n`` at 61.452, ``vin0_clk`` at 74.988, ``scan_out[7:0]``
at 100.716 to 101.676 and ``scan_in[7:0]`` at 97.260 to 155.148.

===== ========= ===================== ==========================
Lane  Lane x    Region (x)            Pins placed (x)
===== ========= ===================== ==========================
0     7.00      17.00 to 155.16       56.844 to 155.148
1     173.16    183.16 to 321.32      223.020 to 321.228
2     339.32    349.32 to 487.48      389.196 to 487.404
3     505.48    515.48 to 653.64      555.276 to 653.580
4     671.64    681.64 to 819.80      721.452 to 819.756
5     837.80    847.80 to 985.96      887.628 to 985.932
6     1003.96   1013.96 to 1152.12    1053.804 to 1152.108
7     1170.12   1180.12 to 1318.28    1219.980 to 1318.188
===== ========= ===================== ==========================

Clocks and resets
-----------------

clk_core enters at the south-west corner and drives the whole clk_core
trunk through the clk_core/scan_clk mux there. Its insertion delay to any
register is budgeted at 650 ps at SS, to match the compositor next door, and
measures 634.9 ps on ``top-route-45`` (520.9 ps at TT, 465.2 ps at FF), so
a neighbour balanced to the budget sees these registers up to about 72 ps
early at SS. The split of the latest path at SS is 26.6 ps for the port and
mux, 358.1 ps of trunk (seven repeaters, a tap buffer and a delay cell) to
lane 6's pin and 250.2 ps inside the lane.
clk_fab, pclk and scan_clk enter at their edges (north, east, east). The
functional clocks are asynchronous to each other and need no phase
relation.

The insertion delays below are the flat timing of both netlists with their
sign-off runs' extractions for ``top-route-45`` and ``lane-route-18`` (``make measure-flat``, lines starting
``CLOCK`` in ``build/measure/flat/{ss,tt,ff}_{func,shift}.rpt``). Each is
the latest arrival at a register, followed by the skew over the clock's
registers. scan_clk is reported three times, for the registers on the
clk_core trunk and for those behind the clk_fab and pclk muxes
(``fab_tree``, ``apb_tree``).

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 10 10 10

   * - Clock
     - Entry
     - Path to the registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core
     - west edge, M4, y = 4
     - mux at the SW corner, trunk along the south margin to each lane's
       ``clk_core`` pin and the lane's own tree, and a branch to the strip
     - 634.9, skew 57.2
     - 520.9, skew 72.7
     - 465.2, skew 91.3
   * - vin0 to vin7
     - south edge under lane N, M5
     - straight to the lane's ``vin_clk`` pin
     - 273.3 to 273.8, skew 6.9
     - 195.2 to 195.5, skew 6.4
     - 152.3 to 152.5, skew 6.4
   * - clk_fab
     - north edge, M5, x = 793.068
     - repeaters down to its own mux beside the strip tap (``doc/top.rst``,
       ``doc/implementation.rst``)
     - 319.0, skew 42.3
     - 257.3, skew 41.0
     - 226.7, skew 42.0
   * - pclk
     - east edge, M4, y = 231.852
     - the port buffer, then repeaters west to its own mux beside the strip
       tap (``flow/top/cts.tcl``, ``doc/implementation.rst``)
     - 688.5, skew 15.0
     - 531.9, skew 15.4
     - 448.3, skew 17.6
   * - scan_clk (shift)
     - east edge, M4, y = 230.892
     - clk_core mux at the SW corner and the whole clk_core trunk
     - 1075.5, skew 57.2
     - 895.1, skew 73.7
     - 805.4, skew 104.3
   * - scan_clk ``fab_tree``
     - as above
     - clk_fab mux
     - 984.5, skew 42.3
     - 823.0, skew 41.0
     - 741.0, skew 42.0
   * - scan_clk ``apb_tree``
     - as above
     - pclk mux
     - 1037.0, skew 15.0
     - 858.9, skew 15.4
     - 766.8, skew 17.5

No SDC of either level sets a slew limit on clock paths
(``set_max_transition -clock_path``). Two limits apply to the clock trees:
the cells' own ``max_transition`` in the kit's Liberty (320 ps at every
corner), which sign-off's electrical check applies to the pins that the
timer checks for slew; and sign-off's ``clock_slew_ps`` limit of 60 ps at
the registers' clock pins at TT, which its clocks check holds. Whether the
electrical check reaches every pin of the clock trees was not traced in the
command, and the project has no clock-slew check of its own.

Every reset port is active low and asserted asynchronously. The die
releases it through a two-stage synchronizer in every domain that uses it,
and every flip-flop that needs a reset is cleared synchronously from that
synchronizer, so a reset's minimum length is counted in cycles of the
slowest clock involved. The minimum lengths and effects below are those of
the interface reference (section "Reset of one domain"). The lane's
``rst_vin_n`` is the top's ``rst_vinN_n``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Minimum assertion
     - While asserted
   * - ``rst_vinN_n``
     - 8 vin_clk and 8 clk_core cycles
     - Lane N's input formatter and the write side of its input FIFO clear.
       The read side clears through a synchronized copy, so both pointers
       clear together. The writer drops input until the next field start
       and the field in capture is marked failed.
   * - ``rst_core_n``
     - 8 clk_core, 8 clk_fab, 8 pclk and 8 vin_clk cycles
     - Every lane's clk_core logic, the arbiter, the buses, the clk_core
       sides of every buffer, the count of write responses not yet sent as
       ``mdone_valid`` and the csr bridge's clk_core side clear, and every
       ring buffer becomes incomplete. The clk_fab side finishes each
       issued AXI burst, drops the responses still owed to earlier
       requests and accepts no new request until they have all arrived. A
       pending APB access to a lane completes with PSLVERR.
   * - ``rst_fab_n``
     - 8 clk_fab and 8 clk_core cycles
     - The AXI master, the request queues, the return reservations, the
       write counts and both buffers clear. Each lane sees ``mflush`` and
       fails the fields in progress. The port is shared with the
       interconnect's AXI port.
   * - ``rst_apb_n``
     - 8 pclk and 8 clk_core cycles
     - The global registers and the csr bridge's pclk side clear. Lane
       registers keep their values. An access in flight in clk_core
       completes there and its answer is dropped.

The interface reference sets no order between the resets. Each can be
asserted alone or with any of the others, and in every case no port accepts
a transfer while the logic behind it is in reset, and an access in the
first cycle after a reset ends is served normally. The ``registers``
case of the top-level testbench asserts all of them together at minimum
length (``doc/verification.rst``). While ``scan_mode`` is 1 every synchronizer
holds its reset released (``ids_reset_sync`` in ``doc/specification.rst``).
In both modes the SDC bounds each reset port's path to its synchronizers
by one clk_core period (673.4 ps, ``set_max_delay -ignore_clock_latency``)
and cuts its hold check.

Port budgets
------------

Every port delay of the top's SDC counts from the mean clock arrival at the
registers of its clock, not from the clock port. The constraints take it
with ``at_mean_arrival``, which the sign-off command's SDC library provides.
It returns ``-clock CLOCK -reference_pin PIN`` for the register nearest the
mean at every corner, so the budget moves with the tree of the layout. An
integrator should therefore launch and capture these ports against the
mean register arrival of the matching clock on the routed views. The flat
reports above give the latest arrival and the skew, but not the mean.

The delays below are from ``constraints/ids_top_func.sdc`` and
``constraints/ids_top_shift.sdc``. They equal the locked ``[[timing.port]]``
entries of ``signoff/ids_top.limits.toml``, which also set the driver
(``BUFx4_ASAP7_75t_R``) and the load (10 fF) of every port, as the SDC does.

=================================== ====== ========== =========== ============
Ports                               Mode   Clock      Input (ns)  Output (ns)
=================================== ====== ========== =========== ============
``vinN_data[19:0]``                 func   vinN       0.0 to 6.0
``axi_*``                           func   clk_fab    0.0 to 0.4  0.0 to 0.4
``apb_*``                           func   pclk       0.0 to 5.0  0.0 to 5.0
every data port                     shift  scan_clk   0.0 to 5.0  0.0 to 5.0
=================================== ====== ========== =========== ============

The first figure of each range is the minimum (hold) delay and the second
the maximum (setup) delay. In shift the data ports are every input except
the clocks, the resets, ``scan_mode`` and ``scan_en``, and every output.
In the functional mode ``scan_in`` and ``scan_out`` carry no functional
data and have no budget. They are bounded like asynchronous ports by one
clk_core period (673.4 ps) with the clock latency ignored, and their hold
checks are cut. The resets are bounded in the same way in both modes.

Setup uncertainty is 3% of each clock's period and hold uncertainty 8 ps,
with derates of 0.95 early and 1.05 late (0.90 and 1.10 on the
``fakeregfile_128x64`` buffers, which have a typical view only). Crossings
between clk_core, clk_fab and pclk are bounded by 673.4 ps with their hold
checks cut. In shift, ``scan_mode`` and ``scan_en`` are held at 1 and
``vin*_clk`` at 0.

Test
----

In shift mode scan_mode and scan_en are 1, scan_clk runs at up to 100 MHz
and the video clocks vin0_clk to vin7_clk must be held low, because the
lanes' vin muxes select the test clock. Each lane's eight chains enter and
leave under that lane on the south edge; the top's own chains 64 to 71 and
the test controls are on the east edge. Every scan flop is an ``SDFH`` cell
with an inverted output only, so a chain inverts once per flop and a chain
of odd length inverts its data (``doc/test.rst``).

The test clock enters at the east edge and reaches the clk_core/scan_clk mux
at the south-west corner, which drives the whole clk_core trunk and each
lane's ``clk_core`` pin. The lane's vin mux selects that pin in shift, so
the lane has no test clock port. At the top, clk_fab and pclk each have
their own mux at their entry, which also selects scan_clk in shift. Every
register of the block therefore shifts on scan_clk, with the insertions
given above.

The block has 72 chains. Chains 8N to 8N+7 belong to lane N and are the
lane's own chains 0 to 7, and chains 64 to 71 belong to the top. The
lengths below are read from the chain files that the stitch writes beside
the placement database, ``build/ids_lane/scan_chains.txt`` and
``build/ids_top/scan_chains.txt``, of the placements of ``lane-route-18``
and ``top-route-45``. The lengths count flops, and each lockup latch sits
between two of them without adding a shift cycle. ``doc/test.rst`` gives
older figures from runs ``lane-scan-1`` and ``top-scan-1`` (3,119 flops a
lane chain and 927 or 928 a top chain), which these supersede. The scan
shift simulation (``make scan``, run ``scan-45``) flushes all 72 chains of
these placements from their scan inputs to their scan outputs with no
mismatch, and finds the cut it makes in lane chain 3.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 20 16

   * - Chains
     - Entry
     - Exit
     - Flops
     - Lockup latches
   * - lane chains 0, 1 and 3 to 6 (top 8N to 8N+6 but 8N+2)
     - south edge, under lane N
     - south edge, under lane N
     - 3,148 each
     - 0, 1, 1, 1, 0, 0
   * - lane chains 2 and 7 (top 8N+2 and 8N+7)
     - south edge, under lane N
     - south edge, under lane N
     - 3,149
     - 1, 0
   * - top chains 64 to 71
     - east edge
     - east edge
     - 1,048 (65, 67, 69, 70), 1,049 (64, 66, 68, 71)
     - 1, 1, 2, 2, 1, 1, 1, 1

The latch columns are in chain order (lane 0 to 7, top 64 to 71). A lane
holds 25,186 flops and 4 lockup latches, and the top 8,388 flops and 10
latches. The longest chain has 3,149 flops, which take 31.5 us to load at
100 MHz. A lockup latch (``DLLx1``, transparent while its clock is low) is
placed at every change of domain within a chain and clocked by the launching
flop's clock net. The domains in a chain follow the order of their clock
arrival in shift (vin, pclk, clk_fab, then clk_core), so every change
launches from an earlier clock into a later one.

Each of the 64 lane ``scan_in`` pins inside the die is preceded by a fixed
chain of 12 ``BUFx2_ASAP7_75t_R`` cells (768 cells in all), inserted at
the lane pin in the placement stage with ``dont_touch``
(``lane_scan_delay_cells`` in ``flow/top/settings.tcl``, used by
``flow/top/place.tcl``). In shift these inputs need hold delay at FF
against the lane view's hold arcs, and in the functional mode they keep
the bound of one clk_core period at SS. Each cell takes about 29 ps at SS
and 10.7 ps at FF (``top-route-30``, flat). Hold repair keeps a shift hold
margin of 10 ps at the lane scan inputs beside the chains, 20 ps at
``scan_in[71:64]`` and 10 ps at the APB and AXI inputs
(``shift_input_hold_margin`` in the same file).

Each of the 64 lane ``scan_out`` pins is followed by a fixed chain of four
``BUFx2_ASAP7_75t_L`` cells (256 cells in all), inserted behind the lane pin
in the same stage (``lane_scan_output_delay_cells``). These ports too need
hold delay in shift at FF and keep the func bound of one clk_core period at
SS, of which the lane takes about 390 ps. On ``top-route-45`` flat timing
of both netlists meets every end in both modes at every corner on the
sign-off runs' parasitics (worst setup +16.1 ps in func at SS, worst hold
+4.9 ps at FF); ``runs/top-route-31.rst`` and ``runs/top-route-45.rst``
give the history.

Memory and power
----------------

The AXI4 port issues INCR bursts of 1 to 16 beats that never cross 4 KiB,
with the lane number as ID. Software must program each lane's field ring
and tile buffers in distinct regions: a lane reads back what it wrote and
relies on the interconnect to return one ID's data in order. Supplies are
on M8 and M9, which carry no signal or clock.

The block has one supply rail pair, VDD and VSS. The static IR-drop limit
of 3% per rail is shared between the levels, because their drops add. The
lane holds 0.5% (``ir_drop_pct`` in ``signoff/ids_lane.limits.toml``) and
the top 2.5% (``signoff/ids_top.limits.toml``). Both limits take every
SRAM at 2 mW (``[power.macro_mw]``): the lane's ``fakeram7_128x64``,
``fakeram_256x64``, ``fakeram7_64x28`` and ``fakeregfile_64x64`` and the
top's ``fakeregfile_128x64``. The straps of each level are described in
``doc/implementation.rst``.

============ ========================== =============== =====================
Level        Grid at the boundary       Static drop     Run
============ ========================== =============== =====================
ids_lane     supply pins on M6 straps   0.478% (limit   ``lane-signoff-13``
             (0.288 um, 2.7 um pitch)   0.5%)
ids_top      M7 straps on the lane M6   2.21%, worst    ``top-signoff-12``, on
             pins, M8 and M9 mesh       rail (limit     ``top-route-45``
             (2 um, 7.2 um pitch)       2.5%)
============ ========================== =============== =====================

The worst sum of the two levels is 0.478% + 2.21% = 2.69% of the 3%
budget. ``lane-signoff-13`` reports 162.8 mW for a lane, which is about
4.1 W/mm2 over its 158.16 x 250.8 um outline.

The drop analysis feeds the top's mesh at bumps on M9, listed in
``signoff/ids_top.bumps.toml`` and written by ``scripts/bump_map.py`` from
the routed top's DEF. Each bump is a 16 um pad, and the pads of each rail
stand 43.2 um apart across and along the M9 straps. VDD and VSS are
staggered by half a pitch (21.6 um) along the straps, alternating from one
column to the next. The file holds 31 columns of 9 pads for each rail (279
VDD and 279 VSS pads). A pad feeds every strap of its rail under its width,
two or three of them at a strap pitch of 7.2 um, each at five points along
the pad. The drop of ``top-signoff-5`` holds for this pattern, so the
chip's bumps over the block must be at least as dense. The design review
(DR-15 in ``doc/design_review.rst``) set about 40 um, and 43.2 um is the
pitch that was analysed.

What the top's sign-off leaves out
----------------------------------

The top's sign-off times each lane by its Liberty view, one a corner,
written from the lane's functional SDC; the command takes no view by mode.
In shift the lanes' scan pins and the chain heads in their video domain
therefore carry no timing at the top, and the lanes' internal paths are not
timed from the top's side. Flat timing of both netlists with their
extractions, in both modes at SS, TT and FF (``make measure-flat``, part of
``make signoff``), stands in and fails on a miss (``doc/measurement.rst``).
