Lane route 16 and top routes 27 and 28: outlines and a trunk below M8
======================================================================

The review of the first full pass found two faults in the layouts of record.
The routed lane stood at 69.8% utilization against 64%, inside a floorplan
check whose window ran from 2 points under to 6 over, and the top's clock
trunk ran on M8, which the requirements keep for power, so the routing check
of a whole top run fails on it. These runs take both levels back within the
requirements. Flow figures are the routed stage's summary, flat figures come
from the six sessions of ``make measure-flat``.

``lane-route-16``: the lane's outline
-------------------------------------

Utilization is now defined once in the specification: placed standard
cells with their taps, and macros, over the core, on the routed layout. The
floorplan check fails outside one point of the target. Read on
``lane-route-15`` it gives 70.2% (18,536 um2 of cells with taps, 6,283 um2
of macros, core 35,370 um2), and the check fails there, as it should.

- The lane grows in height only, from 229.16 to 250.8 um, for 38,780 um2
  of core at 64%. Its width, which the top's trunk crosses eight times,
  stays 158.16 um.

Results: flow setup +18.2 ps, hold +6.6 ps, no router markers;
utilization 63.9% (``make measure-lane``); hold buffers 1.14% and SLVT
16.90% of cells. ``make clocks-lane`` reads the lane's own clk_core tree at
265.2 ps at SS (skew 34.7 ps), 207.0 ps at TT and 177.6 ps at FF, against
its budget of 280 ps; vin 252.8 ps.

The top's die follows: (8,116 + 3,370 + 8 x 39,666) / 0.62 over a core
1,333.12 um wide gives 397.8 um of core, a die 400 um tall.

Lane tree trials
----------------

The lane's own tree is the largest part of the path (248.5 ps flat). Its
latest registers sit behind clock gates: the gates are clocked about
100 ps before the last register, and two buffer levels follow each gate, so
the builder's tree is seven or eight levels deep. The clock tree step alone
was run again on ``lane-route-16``'s placement with each change below, in a
scratch script that stops after the tree (figures are the builder's own
latency at SS):

================================================ ================ =========
Builder options                                   Latency (ps)     Depth
================================================ ================ =========
as built (30 ps of skew on purpose)               226.8 to 245.9   7 to 8
no skew on purpose                                226.8 to 245.9   7 to 8
clock gates may be copied                         223.3 to 240.3   7 to 8
copied gates, slew aim 80 ps                      242.4 to 251.7   7
copied gates, SLVT inverters and BUFx16f allowed  235.7 to 253.3   7 to 8
================================================ ================ =========

None took more than 6 ps off, so the lane keeps the stock tree. A tree that
clocks the gates from a higher level would be a hand-built structure; it
was not tried in this pass.

``top-route-27``: M6 trunk with a centre node
---------------------------------------------

The split of ``top-route-20`` (minimum-width M6, a balanced binary tree of
four levels) showed where the time went: the centre node, one repeater
driving three long wires, took 48 ps, and each further node of the tree
paid again. In this run:

- The trunk runs east and west on M6 and north and south on M7, at the
  minimum width and twice the spacing; no clock net goes above M7, and the
  floorplan check now fails on any clock or trunk layer above a level's top
  layer (it fails on the M7-M8 trunk setting of ``top-route-26``).
- Repeaters stand about 166 um apart: a stage of ``BUFx12f`` and minimum
  width M6, with the extraction rules' 12.5 ohm and 0.096 fF a micron,
  takes 0.255, 0.251 and 0.253 ps/um at SS for 140, 180 and 220 um
  (a chain of ten stages timed with a written SPEF).
- From the mux to the centre the trunk carries nothing else. At the centre
  one repeater drives three heads side by side, one for each arm and one
  for the strip branch. Each arm runs to its outer lane (0 or 7) with no
  branch on it; the nearer lanes hang a ``BUFx4f`` tap on the arm where it
  passes them, and ``BUFx4f`` delay cells between tap and pin bring each
  pin to the outer lanes' arrival.
- The delay cells are counted on an estimate that takes the trunk's wire at
  the extraction rules' double-spaced values. The tool's default estimate
  ignores ``set_wire_rc`` and took the wire at single spacing: 61 ps for a
  166 um stage, where the rules' values give 42.5 ps.

Results: at the clock tree the lane pins stood within 366.9 to 372.5 ps at
SS (estimate). Flow setup +0.2 ps, hold +7.1 ps, no router markers. Flat at
SS func:

==================================== ============ ============
Part of the path to the latest lane  top-route-26 top-route-27
register (SS, func)                  (M8 tree)    (M6 arms)
==================================== ============ ============
port and mux                         26.7 ps      26.7 ps
trunk to the lane pin                288.1 ps     376.2 ps
lane pin                             314.8 ps     402.9 ps
lane tree                            245.9 ps     248.5 ps
latest register                      560.7 ps     651.4 ps
==================================== ============ ============

The M6 stages took 44 ps for 166 um (0.265 ps/um), against 0.245 in the
estimate. The lanes' registers came at 603.3 to 651.4 ps and the strip's at
577.6 to 625.4 ps; skew 34.7 ps in a lane and 73.8 ps over the block (69.4
and 69.2 ps at TT and FF, where the delay cells speed up more than the
wire). The insertion missed 650 ps by 1.4 ps: the heads cost 18 ps on the
way to every lane.

Flat func setup also failed, by 92.1 ps at SS, on lane 0's and lane 7's
scan inputs: ``scan_in[5]`` reached ``u_regs.hcoef[212]/SI`` after six
delay cells of the top's hold repair (590 ps) and three of the lane's, past
the bound of one clk_core period that the func SDC keeps on scan inputs. In
shift the top timed those inputs against the mean arrival of its own
registers, while the lanes' first scan flops take the clock a whole lane
tree after the lane pin; flat, that path kept 140.7 ps of hold at FF. The
top's sign-off, which sees the lane through its func Liberty view, does not
see this path at all.

``top-route-28``: one line, lane references for the scan inputs
---------------------------------------------------------------

- The trunk is one line from the mux to lane 7's pin, 1,245 um with seven
  repeaters about 178 um apart. Lanes 0 to 6 and the strip branch hang taps
  on it; the heads of ``top-route-27`` are gone from the path to the far
  lane, and the nearer lanes take more delay cells.
- In shift, each lane's scan inputs are timed against that lane's clock pin
  (``constraints/ids_top_shift.sdc``), in the top alone and flat alike. The
  flow's 50 ps shift hold margin on those inputs goes: it covered the
  difference between the flow's reference register and sign-off's, chosen
  at each corner, which a fixed pin does not have.

Results: at the clock tree the lane pins stood within 349.2 to 359.6 ps at
SS (estimate); 0 router markers, flow setup 0.0 ps, hold +7.2 ps. Flat at
SS func the latest register came at 631.0 ps, 19 ps under the budget, and
the lanes' registers between 582.7 and 631.0 ps. The split below is that
of ``top-route-30``, whose trunk is the same:

==================================== ============ ============
Part of the path to the latest lane  top-route-27 top-route-30
register (SS, func)                  (two arms)   (one line)
==================================== ============ ============
port and mux                         26.7 ps      26.7 ps
trunk to the lane pin                376.2 ps     355.4 ps
lane pin                             402.9 ps     382.1 ps
lane tree                            248.5 ps     248.5 ps
latest register                      651.4 ps     630.6 ps
==================================== ============ ============

Skew over the block was 59.3 ps at SS and 73.5 and 91.5 ps at TT and FF,
where the delay cells of the nearer lanes speed up more than the wire of
the far one; 110.8 ps in shift at FF, under the 120 ps limit.

The scan inputs did not come right. Timed against the lane pin, the data
launch a whole lane tree before the lane's first scan flops, so hold needed
more delay, not less: the worst hold end before repair was
``g_lane[6].u_lane/scan_in[0]`` at -230.8 ps, the repair again put five
``HB4xp67`` on each chain, and flat func setup failed by 125.4 ps. Flat
shift hold also failed, by up to 68.1 ps at FF, at the video-domain chain
heads. Sign-off could not read the SDC at all (``get_pins`` found no lane
pin in its session; ``top-slack-28``), and its timing help counts port
budgets from the mean clock arrival, so a pin reference would also move the
locked shift budget of 5 ns. The SDC went back to the mean arrival.

``top-route-29``: low-ratio delay at the lanes' scan inputs
-----------------------------------------------------------

Hold repair builds the scan inputs' delay from ``HB4xp67`` cells, which
take 110 ps at SS for 35 ps at FF (3.2 times). ``BUFx2`` cells take about
28 ps at SS for 12 ps at FF (2.3 times), so the same hold at FF costs far
less at SS.

- Eighteen ``BUFx2`` cells stand ahead of every lane scan input (all 64
  chains), placed and kept from repair, in place of the two ``HB4xp67`` on
  chains 1 to 4 alone; the flow's 50 ps shift hold margin on those inputs
  stays.

Results: hold repair added no further cells on the lanes' scan inputs. But
routed setup fell to -87.6 ps, on lane outputs into the arbiter, the write
bus and the csr bridge: ``g_lane[1].u_lane/mreq_addr[2]`` drove 24.5 fF
with 157 ps of slew, and the routed repair undid all four rounds. The
buffers that the placement puts at every lane output were gone: repair had
taken out all but 164 of the 1,664 before the clock tree, in this run and
in ``top-route-27`` and ``-28`` alike.

``top-route-30``: lane output buffers kept
------------------------------------------

- The 1,664 buffers at the lane outputs are kept from repair.

Results: placement setup +2.9 ps (was -19.0 ps); routed, 0 markers, flow
setup -4.0 ps at 8 ends and hold +7.9 ps. Repair still put three ``wire``
repeaters between some lane pins and their kept buffer 5 um above: the nets
were routed round the crowded band over the lanes' north edges, so lane 7's
``mwr_data[39]`` drove 25.6 fF with 194 ps of slew. The worst ends are lane
outputs into ``u_write_bus.capture_data`` and ``u_arbiter.capture_addr``.

Flat (``make measure-flat``): clk_core insertion 630.6 ps at SS (518.6 and
463.5 ps at TT and FF), skew 34.7 ps in a lane at SS and 52.8, 74.0 and
91.9 ps over the block at SS, TT and FF, 111.2 ps in shift at FF; hold
passes in all six sessions. Setup between registers -2.4 ps at SS, and the
scan inputs' func bound still failed, by 58.5 ps: the eighteen ``BUFx2``
take 528 ps at SS (29 ps each, against 25 in the chain model), and the
lane's own hold cells another 161 ps on ``scan_in[7]``. Fifteen cells would
meet the bound if the hold at FF allows it; that run was not made in this
session.

================================= ========= ========= =========== ==========
Figure                            route-27  route-28  route-29    route-30
================================= ========= ========= =========== ==========
Flow setup / hold (ps)            0.2 / 7.1 0.0 / 7.2 -87.6 / 3.1 -4.0 / 7.9
Flat insertion, SS (ps)           651.4     631.0     not run     630.6
Flat setup, SS func (ps)          -92.1     -125.4    not run     -58.5
Flat setup between registers (ps) not kept  not kept  not run     -2.4
Flat hold, worst of six (ps)      6.6       -68.1     not run     6.6
================================= ========= ========= =========== ==========

What stays open
---------------

- Lane outputs into the strip: setup at SS and the slew limit at some lane
  output pins, where the router took the net from the pin to its kept
  buffer round the crowded band over the lanes' north edges. The next step
  is an output buffer inside the lane at each strip-facing port, so the
  top's wire starts strong, or a wider band with the pins spread.
- The scan inputs' func bound: fifteen ``BUFx2`` cells in place of
  eighteen, if the top's hold at FF allows it, or a lockup latch at the
  head of each lane chain in the strip, clocked from the strip tree.
- The lane's own tree stays at 248.5 ps against the plan's 230 ps; the
  builder's options took at most 6 ps off.
