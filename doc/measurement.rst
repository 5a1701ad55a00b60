Measurement
===========

Sign-off times each level on its own, with the lanes as Liberty views at the
top, and does not judge several targets of the specification. Three scripts
of the project measure these on the routed levels, and the floorplan check
of the placement runs again on the routed DEFs. Each script prints one
``PASS`` or ``FAIL`` line for every limit it judges and ends with a non-zero
exit code on any miss. A file that is missing or unreadable, an empty count
or an arrival that cannot be parsed is a failure too, never a pass.

================================ ======================== ===========================================
Target (specification)           Limit                    Script
================================ ======================== ===========================================
Setup and hold, flat             0 ps at SS, TT, FF,      ``scripts/flat_timing.tcl``
                                 func and shift
clk_core insertion, port to      650 ps                   ``scripts/flat_timing.tcl``
register
vin insertion, port to register  380 ps                   ``scripts/flat_timing.tcl``
clk_core skew                    60 ps in a lane, 120 ps  ``scripts/flat_timing.tcl``
                                 over the block
Hold buffers                     under 7% of the level's  ``scripts/hold_buffers.tcl``
                                 standard-cell area
SLVT cells                       at most 28% of the       ``scripts/cell_mix.tcl``
                                 level's cells
Utilization                      lane 64%, top 62%        ``scripts/check_floorplan.tcl``
Channels between lanes           at most 10 um            ``scripts/check_floorplan.tcl``
================================ ======================== ===========================================

The targets are in ``tests/measure.mk``:

======================== ==================================================================
Target                   Runs
======================== ==================================================================
``measure-lane``         hold buffers, cell mix and floorplan check on the lane's routed DEF
``measure-top``          the same on the top's DEF
``measure-flat``         flat timing, six sessions (SS, TT, FF in func and shift), four at
                         a time
``measure-selftest``     every script on its bad inputs
======================== ==================================================================

Reports are written under ``build/measure/`` (``ids_lane/``, ``ids_top/``,
``flat/`` and ``selftest/``). The targets read the flow's files where they
lie and rebuild no stage, so the levels must be routed first, and no stage
of the same level should be running meanwhile. The top is measured on its
detailed route once that stage has written its SPEF, and on its global route
before.

Flat timing
-----------

``flat_timing.tcl`` reads the top's netlist and the lane's netlist, links
``ids_top`` with its eight lanes, reads the top's SDC of the mode and then
the lane's SPEF once for each copy (``read_spef -path``) and the top's own
SPEF. The parasitics are those of each level's sign-off run
(``build/signoff/NAME/parasitics/CORNER.spef``), as sign-off extracts
them, and ``scripts/same_layout.py`` first checks that each run's
``report.json`` lists the present DEF with its present SHA-256; the
session fails otherwise. The routed stages' own extraction read a long top
path 16.1 ps better than sign-off's (``runs/top-route-31.rst``), and flat
timing on it had passed ends that sign-off failed. ``make measure-flat
MEASURE_FLAT_PARASITICS=flow`` reads the routed stages' SPEF instead,
before sign-off has run; the figures below name which they read. One
session takes one corner, because several corners in one session
mix their clock latencies. The macros have a typical view only, which the
SDC derates by 10%. The sessions run in the layout tool (``PNR_TOOL``),
which takes OpenROAD's commands. Each took 2 to 4.5 minutes and up to 5 GB
on one thread in the runs below, and ``measure-flat`` runs four at a time
(``MEASURE_FLAT_JOBS``). The flat design was not timed in OpenROAD's own
timer.

Before the top has an extraction, its nets get the parasitics that its
global routes give (``ids_top.global_route_estimate.spef``, written from
the flow's ``global_route.odb`` by the same script). Figures on that
estimate are marked as such below.

The top's SDC does not hold the lane's own crossings between ``vin`` and
``clk_core``, which the top times only through the lane's view. In func the
script adds the lane's bound for each lane's pair of clocks: a maximum delay
of one clk_core period without clock latency, and no hold check.

A driver without parasitics is allowed only where its net has no load (an
output that nothing reads, an unused input). Any other fails the session.

Insertion is the latest late arrival of the rising edge at a register's
clock pin, from the clock's port, with the derates. Skew is the spread of
those late arrivals at one corner, within each lane and over the lanes and
the top's registers together. SRAM clock pins and clock gates are left out,
as in the lane's own clock check (``make clocks-lane``). In shift the test
clock reaches every register. The registers of the clk_core tree are found
by clocks defined for the moment on the outputs of the clk_core, clk_fab and
pclk muxes: those that the first reaches and the others do not. The
insertion limits are those of the functional clocks from their ports, so in
shift the test clock's insertion, which includes its way from the east edge
to the clk_core mux, is printed without a limit.

For each clock the report prints the path to its latest register, cell by
cell with its wire and cell delay and the arrival (port, mux, trunk
repeaters and taps, lane pin, the lane's buffers and gates), a line
``CLOCK`` with insertion, skew and registers, and a line ``TIMING`` with the
session's worst setup, total negative setup slack, worst hold and timed
endpoints. ``scripts/timing_tables.py`` turns the six reports, and a
sign-off report where one is given, into tables of timing by mode and
corner and of each clock's insertion and split; it fails on a missing
report or a line it cannot read.

Flat timing also stands in for what the top's own sign-off cannot see.
Sign-off times each lane by one Liberty view a corner (its ``[[macro]]``
takes one view, not one a mode), written from the lane's functional SDC.
In the top's shift run the lanes' scan pins and the chain heads in their
video domain therefore carry no shift arcs. The flat sessions of both modes
at every corner time those paths, and ``make signoff`` fails on a miss.

The top's port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). Flat, that mean takes in the lanes' registers, while
the top's own sign-off takes only its own. A port path can therefore pass
at the top and fail flat, or the reverse. The report gives the worst slack
between registers apart from the limit line, which covers every path.

Hold buffers by cause
---------------------

The flow's hold repair names every cell it adds ``hold`` and a number.
Setup repair (``rebuffer``), port and slew buffers and the clock tree use
other names, so ``hold_buffers.tcl`` finds the hold buffers in the routed
DEF by name. A level with none fails, since that more likely means that the
names have changed.

Buffers that drive one another form a chain. The script follows each chain
back to its driver and forward to its loads, looking through other buffers
and inverters, and classes the chain by the pins at its ends, first match
first:

#. SRAM pins: a pin of an SRAM macro.
#. Lane boundary: in the lane, one of its ports; at the top, a pin of an
   ``ids_lane`` instance.
#. Scan crossings: a scan flop's SI or a lockup latch's D, that is a shift
   path between scan flops.
#. Other: the rest, such as functional paths between registers and
   synchronizer inputs that are timed in shift. At the top, the buffers at
   its own ports are counted apart within this class.

A chain that ends on a logic gate is counted as other. The area of the hold
buffers is given against the level's standard-cell area, which leaves out
fill, taps and decaps, as the floorplan check does, and at the top leaves
out the lanes. ``hold_buffers.rpt.chains`` lists every chain with its class
and its ends.

Threshold-voltage mix
---------------------

``cell_mix.tcl`` counts the standard cells of a level by the flavour in
their names (``_R``, ``_L``, ``_SL``). Fill, taps and decaps are left out of
the share and counted apart: they carry no logic, and the filler placement
takes a flavour from the cells around each gap, so that counting them would
dilute the share by half at the lane. The lanes are left out at the top. A
cell of no known flavour fails the check.

Utilization and channels
------------------------

The floorplan check (``scripts/check_floorplan.tcl``) is run on the routed
DEF. Its utilization is the specification's: placed standard cells with
their taps, fillers and decaps left out, and macros, with the lanes at the
top by their footprints, over the core. It passes within one point of the
target. In CI the same check reads the placed DEF, before the tree and the
hold buffers, and there allows 3 points under. It also measures the
channels between the lanes at the top, and fails where a flow script or
setting routes a clock, signal or trunk above the level's top layer.

Self-test
---------

``measure-selftest`` runs each script on bad inputs, and passes only when
the script fails on each with the line that names the miss.

========================= ============================================== =========================================
Case                      Bad input                                      Expected line
========================= ============================================== =========================================
``hold``                  ``tests/measure/hold_on_lane_pin.def``: two    ``HOLD FAIL hold buffers 2 cells``, with
                          hold buffers between a lane input and its      both on the lane boundary
                          register in a lane of five cells
``hold-empty``            ``tests/measure/empty.def``: no cell           ``HOLD FAIL no standard cell``
``mix``                   ``tests/measure/slvt_cells.def``: two SLVT     ``MIX FAIL SLVT 2 of 4 cells``
                          cells of four, beside fill and a tap that
                          would bring the share under 28% if counted
``mix-empty``             ``tests/measure/empty.def``                    ``MIX FAIL no standard cell``
``flat-lanes``            the top's netlist without lane 7               ``FLAT FAIL 7 lane instances``
``flat-parasitics``       the lane's SPEF with every capacitance four    ``FLAT FAIL clk_core skew over the
                          times its value, SS, func                      block``
``same-layout``           a sign-off report that lists the lane's DEF    ``LAYOUT FAIL ... judged another``
                          with another SHA-256
``drc-macros``            ``tests/measure/drc_outside.txt``: one marker  ``DRC FAIL 1 markers outside``
                          inside lane 0's input FIFO macro and one in
                          the strip, under a failing rule
========================= ============================================== =========================================

The two flat cases are made from the flow's files by
``tests/measure/bad_inputs.py``.

Results
-------

The figures below come from ``make measure-lane measure-top`` and ``make
measure-flat`` on the routed lane of run ``lane-route-18`` and the routed
top of run ``top-route-45``. The SRAM macros have a typical view only.

============================ ================ ================ =========== ========
Figure                       ids_lane         ids_top          Limit       Verdict
============================ ================ ================ =========== ========
Hold buffers, area share     1.18% (2,666     4.52% (4,304     under 7%    PASS
                             cells)           cells)
SLVT cells                   18.60%           14.59%           28%         PASS
Utilization                  64.5%            61.9%            64%, 62%,   PASS
                                                               one point
Channels between lanes       ~                7.97 to 8.02 um  10 um       PASS
============================ ================ ================ =========== ========

Hold buffers by cause, in cells, um2 and percent of the level's
standard-cell area (18,534.9 um2 in the lane, 6,663.0 um2 at the top). At
the top the lane boundary includes the 768 ``BUFx2`` cells of the fixed
chains at the lanes' scan inputs and the 256 LVT ``BUFx2`` cells behind
their scan outputs. Hold repair builds the rest from RVT ``HB`` cells. On
``top-route-36`` it was given LVT ``HB`` cells, took none and built hold
from ``BUFx2`` and ``BUFx4``: 7,563 cells, 8.24% (``runs/top-route-45.rst``).

================ ======================= =======================
Cause            ids_lane                ids_top
================ ======================= =======================
SRAM pins        188, 14.70, 0.08%       537, 33.62, 0.50%
Lane boundary    936, 84.88, 0.46%       1,235, 90.37, 1.36%
Scan crossings   1,423, 108.81, 0.59%    338, 20.86, 0.31%
Other            119, 9.81, 0.05%        2,220, 156.21, 2.34%
================ ======================= =======================

At the top, 1,370 of the other buffers sit at the top's own ports.

Flat timing, in ps (insertion and skew of clk_core, and of the test clock
over the clk_core tree in shift), on the sign-off runs' extraction
(``lane-signoff-13``, ``top-signoff-11``, on ``lane-route-18`` and
``top-route-45``):

===== ====== ===== ==== ========= ========== =========== =============
Mode  Corner Setup Hold Insertion Skew, lane Skew, block vin insertion
===== ====== ===== ==== ========= ========== =========== =============
func  SS     16.1  15.4 634.9     30.7       57.2        273.8
func  TT     141.4 10.4 520.9     27.4       72.7        195.5
func  FF     195.8 4.9  465.2     28.1       91.3        152.5
shift SS     255.7 15.4 ~         30.7       57.2        ~
shift TT     363.4 10.4 ~         28.3       73.7        ~
shift FF     421.8 4.9  ~         41.1       104.3       ~
===== ====== ===== ==== ========= ========== =========== =============

Every session passes: setup, hold, skew and insertion (limit 650 ps for
clk_core, 380 ps for vin). The worst hold, 4.9 ps at FF, lies inside
every lane (``u_hfilter.luma_step_next[1]``), and the worst setup,
16.1 ps at SS, is a lane-to-strip path from lane 7's
``u_memctl.mwr_data[48]`` to ``u_write_bus.capture_data[944]``. Before the
sign-off runs, the same sessions on the routed stages' own extraction
(``MEASURE_FLAT_PARASITICS=flow``) passed too, with 11.4 ps of setup at SS
in func.
``doc/integration.rst`` gives each clock's insertion by corner and mode
with the split of its latest path.

Each session found 1,223 drivers without parasitics in the sign-off SPEF
files, and the script found none of them with a load (line ``drivers
without parasitics`` of each report).

The top's drc markers
---------------------

``scripts/drc_kit_macros.py`` (``make measure-drc-macros``) stands in for
the item ``ids_top:drc`` of ``signoff/pending``, whose reason is a tool
limit: the top's drc reads each lane's GDS flat and judges the kit's SRAM
macros inside it, which the lane's own drc takes as black boxes. It reads
the top's sign-off report and marker list, takes the rules that the report
fails, and passes only if every marker of them lies inside the footprint of
a kit macro in a lane (footprints from the lane's DEF, lanes from the top's,
sizes from the LEFs, no allowance at the edges). It fails if another drc
item fails, if a marker line cannot be read, or if the failing rules have no
marker. On ``top-signoff-2`` it passes: 2,372 markers, all inside such
footprints. It does not judge the markers themselves.

Not measured
------------

- The insertion limits in shift, for the reason given under flat timing.
- Slack of a port path with the top's own reference register. Sign-off of
  the top times those with the lane's views.
