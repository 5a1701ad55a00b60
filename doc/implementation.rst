Implementation
==============

Cuneo-IDS is built as eight placements of the hardened lane ``ids_lane`` in a
row along the south edge of ``ids_top``, with the top's strip of AXI, return,
write-bus and APB logic above them. Both levels are synthesized at full size
against the slow corner (SS, 0.63 V, 100 C) with the mission clock, then
floorplanned and placed by the scripts in ``flow/``. The constraints in
``constraints/`` serve synthesis, layout and sign-off alike. The tools that
run each step are listed in ``tools/README.rst``.

Sizes
-----

Every area below comes from a run recorded in ``runs/runs.csv``; the run is
named in brackets.

=================================== ============== ==============
Figure                              ids_lane       ids_top
=================================== ============== ==============
Synthesized cells                   100,329        25,357
Registers                           24,960         7,427
Standard-cell area                  14,806 um2     3,763 um2
Scan flop swap (+0.073 um2 a flop)  1,822 um2      542 um2
SRAM macro area                     6,283 um2      3,371 um2
Lane footprints                     ~              8 x 36,244 um2
Utilization target                  64%            62%
Core                                156.0 x 227.0  1333.1 x 360.0
Die                                 158.16 x 229.16 1335.28 x 362.16
=================================== ============== ==============

The lane figures are from run ``lane-synth-3`` at ``PARALLEL_CANDIDATES`` =
4. The lane is about three times the planned 34,000 cells, and P moves it
little: P = 2 gave 96,161 cells and P = 3 gave 100,295 (run
``lane-synth-p``). The horizontal filter, the matcher and the field fetch
take about 20,000 cells each and the register block about 11,600.

The lane core follows from 64% of cells, scan flops and macros:
(14,806 + 1,822 + 6,283) / 0.64 = 35,800 um2. A core of 156.0 x 227.0 um
(35,412 um2) keeps close to the planned aspect of 0.69 and gives 64.7% at the
floorplan. The top's width is set by the lanes: two side margins of 7 um,
eight lanes of 158.16 um and seven channels of 8 um give 1335.28 um. Its
height follows from 62% of top cells, top macros and lane footprints over
the core: (3,763 + 542 + 3,371 + 289,953) / 0.62 / 1333.1 = 360 um of core,
so the die is 362.16 um tall and the strip above the lanes about 124 um.
Both outlines must be revised once the lane's size is settled.

Lane floorplan
--------------

The eight search-window macros (``fakeram7_128x64``, 16.72 x 21.6 um) stand
in two columns of four against the north edge, 86.4 um tall, with the
matcher between them. The field n-1 column is on the west edge, mirrored so
that its pins face east; the field n+1 column is on the east edge in its
own orientation, pins facing west. Macros of one column are assigned by the
sorted instance names, field n-1 first, as the window numbers its macros
``4 f + (y mod 4)``.

The four line-history macros (``fakeram_256x64``, 16.72 x 42 um) form a row
3 um below the window columns, 38 um apart from x = 13 um, so that each has
a channel of about 21 um at its west pin edge. The input FIFO
(``fakeregfile_64x64``) sits on the south edge at x = 70 um, with its pins
facing the video pins to its west. The four vector-row macros
(``fakeram7_64x28``) form a 2 x 2 block in the south-east corner, below the
filters and beside the median. Rows are kept 2 um clear of every macro.

Macros are found by their master's name, never by instance path.

Lane pins
---------

============================================== ===== =====================
Ports                                          Edge  Span
============================================== ===== =====================
``vin_data``, ``rst_vin_n``, ``rst_core_n``    south x = 40 to 68 um
``vin_clk``                                    south x = 68 um
``clk_core``                                   south middle, x = 79 um
``mreq_*``, ``mret_*``, ``mwr_*``,             north x = 20 to 138 um,
``mdone_valid``, ``mflush``, ``csr_*``,              between the window
``scan_mode``, ``scan_en``, ``scan_in``,             columns
``scan_out``
============================================== ===== =====================

Pins are on M5 on both edges.

Top floorplan
-------------

Lane N is placed at x = 7 + 166.16 N um and y = 8 um, so the channels are
8 um wide and the south margin, which carries the port buffers and the
clk_core trunk, is 8 um. The twelve ``fakeregfile_128x64`` buffers stand in
one row at the middle of the north edge, 4 um apart with pins facing west,
under the AXI port, so the farthest lane's north edge is about 660 um from
them.

============================================== ===== =====================
Ports                                          Edge  Place
============================================== ===== =====================
``axi_*``, ``clk_fab``, ``rst_fab_n``          north 300 um about the middle
``apb_*``, ``pclk``, ``rst_apb_n``,            east  y = 20 to 240 um
``scan_*``, ``scan_clk``
``vinN_clk``, ``vinN_data``, ``rst_vinN_n``    south under lane N, 10 um in
                                                     from its sides
``clk_core``                                   west  south-west corner, y = 4 um
``rst_core_n``                                 south middle
============================================== ===== =====================

``rst_core_n`` enters at the middle of the south edge rather than beside
``clk_core``: its path to each lane is bounded by one clk_core period, and
from the south-west corner the far lane missed that bound by 75 ps at
placement (run ``top-place-1``).

Power grid
----------

============ ====== ========================= ===============================
Level        Layer  Shape                     Connection
============ ====== ========================= ===============================
lane         M1, M2 rails, 0.018 um           every row
lane         M5     straps 0.12 um, 5.4 um    rails, and the SRAMs' M4 bars
lane         M6     straps 0.288 um, 5.4 um   M5; these are the supply pins
top          M1, M2 rails, 0.018 um           every row
top          M7     straps 0.544 um, 10.8 um  rails, lane M6 pins, SRAM M4 bars
top          M8     mesh 1.6 um, 21.6 um      M7
top          M9     mesh 1.6 um, 21.6 um      M8, bumps
============ ====== ========================= ===============================

The V6 cuts between lane pins and M7 use a pitch of 0.078 um and the V8 cuts
a pitch of 0.114 um, because the default arrays break the cut spacing rules.
The static drop has not been computed yet.

Routing layers are M2 to M6 in the lane and M2 to M7 at the top. The lane's
abstract blocks M1 to M6 over the whole lane, so the top crosses lanes on M7
only.

Scan flops
----------

After the floorplan every ``DFFHQN`` and ``DFFLQN`` flop is replaced by its
scan twin (``SDFH``, ``SDFL``) of the same size and threshold voltage,
keeping the instance name, place and nets (``flow/scan_swap.tcl``). Scan
enable goes to the ``scan_en`` port and scan input is looped to the flop's
own output until the chains are stitched by location. Synthesis bars the
flops that have no scan twin, so the swap leaves none behind; the only other
flops are the ``DFFASRHQN`` stages of the reset synchronizers.

Clocks
------

The clock trees are not built yet; placement times with ideal clocks. The
structure to build is the plan's: clk_core enters at the south-west corner,
passes the clk_core/scan_clk mux and runs along the south margin to a
balanced tree that reaches every lane's clk_core pin at the same length,
with a branch up the channel between lanes 3 and 4 to the strip. The lane
tree has 280 ps of the 650 ps insertion budget.

Constraints
-----------

Each level has one SDC for each mode, ``func`` and ``shift``. Times are in
ps and loads in fF. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps. Cells and nets are derated by 5% early and late, and the
SRAM macros, which have a typical view only, by 10%. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. The driver lines can be
left out by setting ``sdc_without_driver`` before the file is read, as the
timing views need.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). The lane's budgets are derived from the top's:

=============================== ====== ============== ==========================
Ports                           Mode   Outside (ps)   Derivation
=============================== ====== ============== ==========================
strip-facing, scan              func   269.4          40% of 673.4 ps
``vin_data``                    func   6,050          6.0 ns at the top, plus
                                                      50 ps of port buffer and
                                                      wire to the lane pin
strip-facing                    shift  4,000          40% of 10 ns
``vin_data``                    shift  5,050          5 ns at the top, plus 50 ps
``scan_in``, ``scan_out``       shift  5,500          5 ns at the top, plus up to
                                                      500 ps of repeated wire
                                                      from the east pins
=============================== ====== ============== ==========================

At the top, video inputs have 6.0 ns after their vin clock, AXI ports 400 ps
at clk_fab and APB ports 5 ns at pclk. In shift every data port has 5 ns
against scan_clk. The specification gives the scan ports no budget in func,
where they carry no functional data, so there they are bounded like
asynchronous ports.

Clock crossings are bounded by ``set_max_delay -ignore_clock_latency`` of
one clk_core period (673.4 ps) with the hold check cut, between each pair of
clocks that exchange signals: vin and clk_core in the lane, and clk_core,
clk_fab and pclk at the top. Every such path ends on a two-flop
synchronizer, a Gray-coded pointer or a handshake whose data are held
stable. Reset ports get the same bound, as their assertion is asynchronous
and their release passes a reset synchronizer. There is no false path
inside one clock and no multicycle path.

Placement results
-----------------

Timing at placement is read at the slow corner with scan flops, clock gates,
derates and uncertainty, before the clock tree.

=============== ========== ========== =========== ==========
Level           WNS (ps)   TNS (ps)   Hold (ps)   Run
=============== ========== ========== =========== ==========
ids_lane        -9.1       -67.9      -9.7        lane-place-3
ids_top         23.0       0.0        -6.4        top-place-2
=============== ========== ========== =========== ==========

The top's figures leave out every path into and out of the lanes, whose
abstract has no timing view yet. The lane's worst paths run from ``u_regs.h_step`` into the horizontal
filter's phase accumulators (``u_rebuild.u_hfilter.chroma_step``,
``luma_step``) and from the window loader's state
(``u_search.u_loader.state``) to ``u_memctl.credit`` and the loader's issue
address. Hold is repaired after the clock tree.
