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

=================================== =============== ================
Figure                              ids_lane        ids_top
=================================== =============== ================
Synthesized cells                   100,329         25,357
Registers                           24,960          7,427
Standard-cell area                  14,806 um2      3,763 um2
Scan flop swap (+0.073 um2 a flop)  1,822 um2       542 um2
SRAM macro area                     6,283 um2       3,371 um2
Lane footprints                     ~               8 x 39,666 um2
Utilization target                  64%             62%
Core                                156.0 x 248.64  1333.12 x 397.84
Die                                 158.16 x 250.8  1335.28 x 400.0
=================================== =============== ================

The lane figures are from run ``lane-synth-3`` at ``PARALLEL_CANDIDATES`` =
4. The lane is about three times the planned 34,000 cells, and P moves it
little: P = 2 gave 96,161 cells and P = 3 gave 100,295 (run
``lane-synth-p``). The horizontal filter, the matcher and the field fetch
take about 20,000 cells each and the register block about 11,600.

Utilization is measured as the specification defines it, on the routed
layout. The lane's outline is set from its routed content (run
``lane-route-15``): 18,536 um2 of placed cells with their taps and 6,283
um2 of macros, 24,819 um2 in all, need 38,780 um2 of core at 64%. The core
keeps its width of 156.0 um, since the top's trunk crosses eight lane widths,
and grows to 248.64 um tall, so the die is 158.16 x 250.8 um. The routed
lane (``lane-route-16``) stands at 63.9%.

The top's width is set by the lanes: two side margins of 7 um, eight lanes
of 158.16 um and seven channels of 8 um give 1335.28 um. Its height follows
from 62% of the top's cells with taps, its macros and the lane footprints
over the core: (8,116 + 3,370 + 8 x 39,666) / 0.62 / 1333.12 = 397.8 um
of core, so the die is 400 um tall and the strip above the lanes about 141
um. The outline is 3.3:1 rather than the requirements' 4:1: with the lanes
in one row the width is fixed, and both utilization targets then fix the
height.

Lane floorplan
--------------

The eight search-window macros (``fakeram7_128x64``, 16.72 x 21.6 um) stand
in two columns of four against the north edge, 0.48 um apart and 87.84 um
tall, with the matcher between them. Abutted, a macro's lowest pin had no
spacing from the macro below (run ``lane-route-3``). The field n-1 column is on the west edge, mirrored so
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

Macros are found by their master's name, never by instance path. They are
placed on the routing grid, a few nm from the place asked for, since exact
places left their M4 pins off the tracks and the router found no access to
them (run ``lane-route-3``).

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
lane         M5     straps 0.12 um, 1.35 um   rails, and the SRAMs' M4 bars
lane         M5     straps 0.408 um, 1.35 um, M4 bars of the vector SRAMs and
                    a pair over the centre    the input FIFO's register file
lane         M6     straps 0.288 um, 2.7 um   M5; these are the supply pins
top          M1, M2 rails, 0.018 um           every row
top          M5     straps 0.12 um, 2.7 um    rails in the strip
top          M5     straps 0.408 um, 1.35 um, M4 bars of the buffer macros
                    a pair over the centre
top          M6     straps 0.288 um, 10.8 um  M5 in the strip
top          M7     straps 0.544 um, 10.8 um  M6, lane M6 pins
top          M8     mesh 2 um, 7.2 um         M7
top          M9     mesh 2 um, 7.2 um         M8, bumps
============ ====== ========================= ===============================

The lane holds 0.5% of static drop. The drop analysis feeds each SRAM at its
centre, and an SRAM's M4 supply bar of 0.096 um has about 5 ohm per um, so
the 2 mW of a small SRAM with few bars dropped most of its voltage along the
bar to the nearest strap. The vector SRAMs and the FIFO's register file
therefore get wide M5 straps with a VDD and VSS pair over their centre. The
cells' current runs along the M2 rails (about 46 ohm per um) to the nearest
via stack, which stands under an M5 strap, so the M5 straps stand every
1.35 um. The grid's steps and their drops are in ``runs/lane-ir-1.rst``.

The top holds 2.5%. With its M5 straps 10.8 um apart and one of them beside
each buffer macro, the buffers dropped 10.6% (run ``top-signoff-1``). With
the lane's pair over each buffer's centre the worst drop moved to the cells
at the centre of the strip, 6.15% (run ``top-route-16``), most of it again
along the rails between stacks, so the strip's M5 straps stand every 2.7 um
and its M6 straps every 10.8 um. That left 4.57% (``top-signoff-2``) in a
bowl about 350 um wide over the strip's centre, smooth between bumps: the
current spread along the M8 and M9 mesh, 1.6 um every 21.6 um of a metal of
0.4 ohm a square. With straps of 2 um, the deck's widest, a pair every
7.2 um, the drop is 1.92% on VDD and 2.18% on VSS (``top-ir-18``, the same
grid as ``top-route-20``).

The top's mesh is fed at bumps: a 16 um pad of each rail every 43.2 um
across and along the M9 straps, VDD and VSS staggered, about 40 um apart
over the lane row as the plan sets. A pad feeds every strap of its rail
under its width, two or three of them at a strap pitch of 7.2 um. ``scripts/bump_map.py`` writes them from the
routed top's DEF into ``signoff/ids_top.bumps.toml``, which the sign-off
configuration includes.

The V6 cuts between lane pins and M7 use a pitch of 0.078 um and the V8 cuts
a pitch of 0.114 um, because the default arrays break the cut spacing rules.

Routing layers are M2 to M6 in the lane and M2 to M7 at the top, clock
trunks included; M8 and M9 carry the grid alone. The lane's abstract blocks M1 to M6
over the whole lane, so the top crosses lanes on M7 only.

Scan flops
----------

After the floorplan every ``DFFHQN`` and ``DFFLQN`` flop is replaced by its
scan twin (``SDFH``, ``SDFL``) of the same size and threshold voltage,
keeping the instance name, place and nets (``flow/scan_swap.tcl``). Scan
enable goes to the ``scan_en`` port and scan input is looped to the flop's
own output until the chains are stitched by location. Synthesis bars the
flops that have no scan twin, so the swap leaves none behind; the only other
flops are the ``DFFASRHQN`` stages of the reset synchronizers.

Clock trees
-----------

Lane
~~~~

The lane's clk_core tree is built by the tree builder from the lane's
``clk_core`` pin with SLVT buffers (``BUFx4f`` to ``BUFx12f``). Clock wires are
estimated with M5 values and routed on M4 to M6. Skew is bounded to 55 ps, of
which up to 30 ps may be spent on purpose; the specification allows 60 ps in
a lane. The 41 clock gates stay in the tree, and the builder balances their
branches against the ungated registers.

The builder does not pass the vin clock mux, which is an ``AO22x2`` gate, so
the net behind it gets a tree of its own in a second call. The mux must not
be copied by the builder, since a copy would lack its clk_core input. During
the build the mux's clk_core input is taken off the clk_core net and put back
on the port's own net afterwards. Left on, it hung on a leaf of the clk_core
tree, and in shift the vin registers came a whole clk_core tree late.

In shift the vin registers take clk_core through the mux. A chain of
``BUFx2`` cells at the mux output brings their mean arrival up to that of
the clk_core registers at SS, so that the functional paths between the two
domains need no hold delay in shift. The chain is sized by the script, one
cell at a time, from the measured mean arrivals (5 cells in run
``lane-route-7``). The vin insertion stays well inside its budget.

The SRAM clock pins are taken off the net before the tree is built. After
it, each gets a ``BUFx12f`` of its own, fed from the net that drives the
leaf buffer of the nearest register of its clock, so that the SRAM is
clocked about when the registers around it are. Hung directly on a leaf net,
a window macro was clocked 100 ps after its registers (run ``lane-cts-1``).

After the tree the SDC is read again with the tree marked as built, so that
port delays count from the registers' mean arrival. Setup is repaired at SS,
and hold at SS, TT and FF in both modes, ``func`` and ``shift``, with 6 ps
of margin on top of the SDC's 8 ps of uncertainty.

The insertion delay and skew of the routed lane are measured by
``flow/lane/clocks.tcl`` (``make clocks-lane``) at every corner and mode,
from the lane's clock pin to every register, SRAMs and clock gates left out.
Insertion is the latest late arrival, with the derates, and skew is the
spread of late arrivals at one corner. The script fails when a figure is
over its budget; run against budgets of 200 ps and 15 ps it failed on three
figures, as it should.

======= ====== ========== ========== ========== ========== ==========
Mode    Corner Clock      Registers  Insertion  Skew (ps)  Budget
                                     (ps)                  (ps)
======= ====== ========== ========== ========== ========== ==========
func    SS     clk_core   24,930     265.2      34.7       280, 60
func    TT     clk_core   24,930     207.0      31.8       280, 60
func    FF     clk_core   24,930     177.6      31.2       280, 60
func    SS     vin        263        252.8      5.8        380
func    TT     vin        263        181.0      6.0        380
func    FF     vin        263        141.4      6.9        380
shift   SS     scan_clk   25,193     265.2      34.7       280, 60
shift   TT     scan_clk   25,193     207.0      40.1       280, 60
shift   FF     scan_clk   25,193     177.6      50.6       280, 60
======= ====== ========== ========== ========== ========== ==========

The figures are from run ``lane-route-16``; they count from the lane's
clock pin with the SDC's driving cell. The latest registers sit behind
clock gates, which the builder clocks about 100 ps before them, and the
tree is seven or eight levels deep. Trials of the builder's options took at
most 6 ps off (``runs/top-route-27.rst``), so the stock tree stays, and at
the top the lane's tree takes 248.5 ps of the 650 ps budget against the
plan's 230 ps. Every video register stands
within 27 um of the south edge: placement keeps the 263 vin registers in a
band of that height.

Top
~~~

clk_core enters at the south-west corner and passes the clk_core/scan_clk
mux there, an SLVT ``AO22x2`` gate. A ``BUFx12f`` beside the mux drives one
line of SLVT ``BUFx12f`` repeaters along the south margin to lane 7's clock
pin, 1,245 um away, with seven repeaters about 178 um apart and nothing else
on the line but taps. Each nearer lane hangs a ``BUFx4f`` tap on the line
where it passes the lane, and a chain of ``BUFx4f`` delay cells between the
tap and the lane pin brings that pin to lane 7's arrival: 19 cells for lane
0, none for lane 7. The strip's branch hangs a ``BUFx12f`` tap on the line
at the channel between lanes 3 and 4. The line runs east and west on M6 and
the branch north on M7, at the minimum width and twice the spacing, and no
clock net goes above M7. The trunk is built by ``flow/top/cts.tcl`` from the
lane pins' places, which it finds by query, and is kept from later repair.

A stage of ``BUFx12f`` and minimum-width M6, with the wire at the kit's
extraction rules' values for a double-spaced wire (12.5 ohm and 0.096 fF a
micron), takes 0.255, 0.251 and 0.253 ps/um at SS for 140, 180 and 220 um,
so the spacing matters little there; about 170 um keeps the slew at the next
repeater near 24 ps. Routed, a 166 um stage took 44 ps (0.265 ps/um). The
delay cells are counted on an estimate that takes the trunk's wires at those
values; the tool's default estimate ignores ``set_wire_rc`` and prices the
wire at single spacing (61 ps for a 166 um stage), so the estimate is
switched for that step alone (``estimate_from_wire_rc``, in
``tools/pnr_stage.tcl``). Later stages estimate with the default, under
which the lanes seem up to 60 ps apart at global route; routed, they are
within 14 ps.

The line replaces the plan's balanced binary tree. In the tree every node
drove two or three long wires from one repeater, and its centre node alone
took 48 ps at SS (``top-route-20``); the line has no such node on the way
to the far lane, and the nearer lanes are delayed to match instead. The
delay cells speed up more than the wire from SS to FF, so the nearer lanes
arrive up to about 45 ps ahead of lane 7 at FF, which the block's skew
budget of 120 ps holds. The kit's M6 and M7 allow only the widths of their
``LEF58_WIDTHTABLE``, and its extraction rules read any wider wire at the
minimum width's resistance, so a wider trunk gains nothing at sign-off
(``runs/top-route-21.rst``). The runs are recorded in
``runs/top-route-27.rst``.

A branch climbs the channel between lanes 3 and 4 to the bottom of the
strip, where the tree builder makes the strip's own tree. The strip
registers are meant to be balanced to the lanes' mean register arrival: the
arrival at a lane pin plus the mean of the earliest and latest clock paths
of the lane's slow Liberty view. ``BUFx2`` cells ahead of the strip tree can
make up a difference. Their count is a setting read from routed runs
(``strip_delay_buffers``): with the trunk on M8, the placement estimate
called for three, and the global routes then put the strip 160 ps after
the lanes (``top-route-22``); none is used. On ``top-route-30`` the strip's
registers come at 577.8 to 603.8 ps at SS, ahead of the lanes' 581.6 to
630.6 ps.

In shift the test clock enters at the east pins. A second line of repeaters
runs down the east margin and west along the south margin to the clk_core
mux. The scan_clk inputs of the clk_fab and pclk muxes are taken from the
clk_core strip branch at the strip tap, ahead of the strip's delay cells.
That is the same logic, since the clk_core mux passes scan_clk
whenever those muxes do, and it puts the three domains behind one trunk in
shift. Fed from the east pins directly, the pclk registers were clocked
about 4 ns before the clk_core registers in shift, and the crossings missed
hold by up to 3.9 ns (run ``top-cts-1``). The clk_fab and pclk trees are
built by the tree builder behind their muxes.

The clk_fab mux is placed 2 um east of the strip tap (``fab_mux_offset``),
and clk_fab comes down to it from the north pin through a run of trunk
repeaters. Left to the placer, the mux stood 230 um east of both the pin
and the tap: its unbuffered clk_fab input took 203 ps at SS, and the AXI
read-data registers were clocked 106 ps after the clk_fab registers' mean,
from which the AXI inputs are timed, so hold repair gave up at 317 ends
(``top-route-35``, ``runs/lane-route-18.rst``). The pclk mux stands 2 um
west of the tap (``apb_mux_offset``), and pclk comes to it from the port
buffer at the east pin through trunk repeaters; pclk's period of 10 ns
leaves room for that run. Left to the placer, the pclk mux went 300 um east
of the tap and 190 um east of most of its 208 registers, its test clock ran
out to it through two repeaters and back through its tree, and in shift the
pclk registers came 203 ps at FF after the clk_fab registers that feed
their synchronizers, which then missed hold by up to 17.2 ps; a crossing's
func bound of one clk_core period leaves too little room at SS for that
much delay (``top-route-41``, ``runs/top-route-45.rst``).

The clk_core budget of 650 ps from the port to any register is met. Flat
timing on ``top-route-30`` reaches the lanes' registers at up to 630.6 ps
at SS and the strip's at up to 603.8 ps (TT 518.6 ps, FF 463.5 ps), with
up to 34.7 ps of skew in a lane and 52.8, 74.0 and 91.9 ps over the block
at SS, TT and FF, against 60 and 120 ps. The path to the latest register
splits as 26.7 ps for the port and mux, 355.4 ps of trunk to the lane pin
and 248.5 ps of the lane's tree.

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

Routing
-------

The lane routes signals on M2 to M6 and the top on M2 to M7; clock nets use
M4 to M7. Global routing takes 15% off the capacity of every routing
layer. The stage counts overflow from the router's final congestion table,
since its congestion report is written only when overflow is left, and fails
if any is left. Setup, hold and electrical limits are then repaired on the
global routes, in both modes, and the routes are updated where cells moved.
At the top the global routes' estimates read the kit's extraction rules: by
the layers' own values they put the strip's clock about 90 ps later than
the routed extraction does, and hold repair there padded paths from the
lanes into the strip that the extraction then found up to 82.8 ps short of
setup (``top-route-43``). A last setup pass on the updated routes only sizes
cells. Before global routing the top estimates signal wires at M4 along x
and M5 along y, where the router puts most of its wire; the kit's one
figure for all signal wires, close to M3's, read the long wires between the
strip and the end lanes 19 to 25 ps slow (``top-route-40``).
The technology LEF of ASAP7 has no antenna rules, so the antenna check
finds nothing and no diode is inserted; the check stays in the flow.

Before detailed routing every row gap is filled with decap and filler cells
of all three threshold voltages, so that the router sees their rails and no
decap lands next to a wire later. After detailed routing the timing is
repaired once more on extracted wires, the layout is extracted, and the SPEF
is read back before the reports. Each stage writes an ODB, a DEF and a
netlist; the routed stage also writes its SPEF.

At the top, the routed stage reads its constraints again once the routes are
extracted, ahead of that repair: the port budgets count from the register
nearest the mean clock arrival, which the SDC picks where it is read, and
picked on the global routes' estimate it left six AXI inputs 2.3 ps short of
hold in shift at FF as sign-off reads them (``top-route-23``). The repair
pads hold to 8 ps. The stage then moves SLVT cells with 40 ps of setup slack
to LVT, and ends with a hold ECO on the routed design: the last delay cell
ahead of each end that sign-off found short of hold, though the flow's
extraction reads it above its margin, takes the next larger delay cell, and
the edit is placed, routed and extracted in place, with the rows' fillers
and decaps held where they stand, those within 2 um of the resized cell
taken out to make room and the gap filled with plain fillers after it (the
edit session alone takes every filler out). The list (``hold_eco_pins``)
is empty on this floorplan; on an earlier one it held
``u_apb.apb_prdata[23]`` in shift at FF (-0.6 ps in ``top-slack-25``), a
path that also carries the 673.4 ps bound of its crossing in func, so no
cell could be added ahead of the pin (``runs/top-route-21.rst``).

Views
-----

The routed lane gives the top its abstract and its timing views
(``make views-lane``). The abstract LEF has the lane's pins, its M6 supply
pins and every used layer blocked over the whole lane, so the top crosses
lanes on M7 alone. The Liberty views are written one corner a session (SS,
TT and FF), since with several corners loaded the fast view takes the slow
corner's clock to output. Each reads the routed lane's SPEF and the
functional SDC without its input driver, which the model would otherwise
count into every arc. The views carry the lane's clock latency, which the
top's trunk uses to balance its strip registers.

The GDS of a level (``make gds-lane``) is the routed DEF with the cells'
layouts merged in by KLayout (``flow/stream.py``). The SRAM macros have no
layout in the platform and stay empty cells. The floorplan pictures in
``doc/`` are drawn from the routed DEF by ``scripts/floorplan_picture.py``
(``make pictures``) and committed: macros outlined and named by kind,
standard cells shaded by unit, the clock trunk and the pins, without the
power grid. Cells that synthesis left unnamed take the unit of the named
cells they connect to, so the shading is close to, not exactly, the
hierarchy.

.. image:: lane_layout.png
   :width: 40%

Results
-------

Timing is read at the slow corner for setup and at the worst of every
corner and both modes for hold, with scan flops, clock gates, derates and
uncertainty, from the flow's own reports. Placement uses ideal clocks; the
later stages propagate them, and the routed stage reads the extracted
wires. The sign-off's figures are in ``runs/runs.csv`` beside these.

=========== ============== ========== ========== ========== ========== ======== ============
Level       Stage          WNS (ps)   TNS (ps)   Hold (ps)  Overflow   Router   Run
                                                                       markers
=========== ============== ========== ========== ========== ========== ======== ============
ids_lane    placement      3.6        0.0        -7.1       ~          ~        lane-route-18
ids_lane    clock tree     19.3       0.0        6.0        ~          ~        lane-route-18
ids_lane    global route   10.9       0.0        6.2        0          ~        lane-route-18
ids_lane    detailed route 22.1       0.0        0.6        0          0        lane-route-18
ids_top     placement      28.6       0.0        19.2       ~          ~        top-route-45
ids_top     clock tree     4.0        0.0        6.0        ~          ~        top-route-45
ids_top     global route   13.4       0.0        6.6        0          ~        top-route-45
ids_top     detailed route 10.8       0.0        8.2        0          0        top-route-45
=========== ============== ========== ========== ========== ========== ======== ============

The routed lane meets setup and hold at every corner and in both modes
(run ``lane-route-18``). Its least hold slack, 0.6 ps, is at ``scan_in[1]``
in shift at SS, where sign-off reads 3.0 ps. Hold buffers are 1.18% of its
standard-cell area and SLVT cells 18.60% of its 113,492 cells besides fill
and taps (``make measure-lane``), and its cells with taps and its macros
fill 64.5% of the core. Every strip-facing output has a buffer at
its pin, so that the lane's view drives the top's load from the pin: driven
from the registers' inverters deep in the lane, ``mreq_addr[17]`` gave the
view 31.9 fF of the lane's own wire and 280 ps of slew at no load, and the
top's sign-off failed the slew limit there (``runs/top-route-31.rst``).

The top routes with no markers (run ``top-route-45``,
``runs/top-route-45.rst``). Every stage from the clock tree on meets setup
and hold as it times them, and the routed stage meets setup by 10.8 ps and
hold by 8.2 ps on the flow's own extraction.

Each strip-facing lane output drives one buffer just above the lane's pin
band, kept from repair, so that the lane's view is read at a small load:
left to placement, lane 7's ``mwr_valid`` pin drove 37.9 fF and sign-off
read setup 20 ps short (``top-signoff-2``), and repair took out all but 164
of the 1,664 buffers until they were kept (``top-route-29``). Every lane
scan input has a fixed chain of twelve ``BUFx2`` cells ahead of the lane
pin, and hold repair keeps a 10 ps shift margin there, 5 ps at the top's
own scan inputs. In shift those inputs need hold delay at FF against the
lane view's hold arcs, and in func they keep a bound of one clk_core period
at SS; each ``BUFx2`` takes about 29 ps at SS and 10.7 ps at FF. Chains 1
to 4 start at registers of the lane's video domain, which the lane's
functional view times against ``vin_clk``; shift holds that clock low, so
only flat timing sees their hold. Every lane scan output has four LVT
``BUFx2`` cells behind the lane pin: in shift at FF these ports need about
80 ps of hold delay against the top's reference register, and in func at
SS they keep the same bound, of which the lane takes about 390 ps. Per ps
gained at FF, LVT ``BUFx2`` costs 2.3 ps at SS and RVT ``HB`` cells 2.4 to
2.8 ps, and with hold repair's ``HB`` cells lane 0's scan outputs broke the
bound by up to 10.6 ps (``top-route-38``). Hold repair is given the RVT
``HB`` delay cells. Given the LVT ones, it took none of them and built hold
from ``BUFx2`` and ``BUFx4``, which took 8.24% of the cell area
(``top-route-36``); now hold buffers, the scan ports' chains among them,
take 4.52% of the top's standard-cell area and SLVT cells 14.59% of its
cells (``make measure-top``). The routed stage ends by taking SLVT
cells with 40 ps of setup slack to LVT, since the routed repair takes SLVT
freely. The top used the lane views of run ``lane-route-18``.

.. image:: top_layout.png
   :width: 100%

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
