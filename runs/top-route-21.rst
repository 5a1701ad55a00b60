Top routes 21 to 26: the trunk's wire
=====================================

Layouts of the top on the lane of ``lane-route-15``, each from the
floorplan, against the one miss of ``top-route-20`` that the project's own
measurement found: the flat clk_core insertion of 653.6 ps at SS against
650 ps. Flow figures are the routed stage's summary; sign-off figures come
from ``signoff run --only`` with a folder of their own; flat figures from
the six sessions of ``make measure-flat``.

What the trunk's wire was
-------------------------

Read on ``top-route-20``: every M6 and M7 segment of the trunk nets is
marked ``TAPER`` in the routed DEF, so the router drew the whole trunk at
the minimum width, although its rule asked for four times that. The
technology LEF gives M6 and M7 a ``LEF58_WIDTHTABLE`` of 0.032, 0.16,
0.288, 0.416 and 0.544 um; 0.064 and 0.128 um are no widths of the layer,
and a rule's wire at such a width is drawn at the minimum. A two-cell test
routed by the same router shows it: at ``*4`` its M6 wire is ``TAPER``; at
0.16 um it is drawn 0.16 um wide and the router's check finds nothing. So
the wider trunk rules of ``top-route-17`` to ``top-route-20`` never took
effect, which is why doubling the rule's width moved the insertion by only
3 ps.

Flat timing on ``top-route-20`` (SS, func, with the derate) splits the path
to the latest lane register: mux and its repeater 45.5 ps, five stretches
of 133 um at 35 to 40 ps each, the centre node with its three branches
48 ps, two 166 um stretches at about 53 ps each, the leaf and its 83 um to
the lane pin 46 ps, then about 190 ps of the lane's own tree.

``top-route-21``: 0.16 um wide
------------------------------

- The trunk's rule is 0.16 um wide on M6 and M7 with 0.064 um spacing, a
  width of the layers' tables. A 139 um wire extracted by the router's
  extraction: 484 ohm and 19.9 fF, against 1,804 ohm and 13.3 fF at the
  minimum width. With the kit's ``BUFx12f`` tables a stage then takes
  least time per micron at 220 to 300 um, so the repeaters stand about
  220 um apart (was 140).

Results: the routed DEF has no ``TAPER`` on the trunk, and the GDS holds
0.16 um wide M6 there. Flow setup +9.5 ps, hold +7.0 ps. Flat: the lanes'
registers at 581.1 to 610.1 ps at SS (was up to 653.6 ps); the strip's at
616.9 to 657.7 ps, about 40 ps after the lanes, since the strip's delay
buffers were chosen on a placement estimate that prices the trunk at the
minimum width; flat setup +10.2 ps, hold +15.8 ps. Sign-off timing
(``--only slack,electrical,clocks``) failed: setup -18.7 ps at SS from lane
0's ``mreq_addr[35]`` into the arbiter, and shift hold -33 and -39 ps at
TT and FF at the AXI inputs.

The cause lies in the sign-off's extraction. Its SPEF gives the 221 um
``trunk_2_clock`` 2,830 ohm and 24.0 fF, where the router's gives 713 ohm
and 37.9 fF. The same two-cell test extracted by OpenROAD with the kit's
``rcx_patterns.rules`` gives the 0.16 um wire 1,666 ohm and 13.3 fF, the
minimum width's values, though OpenROAD's database holds the wire
0.16 um wide: the rules file has one width for each layer (``WIDTH Table
1 entries``), so any wider wire is taken at the minimum width's resistance
per micron. Sign-off therefore sees the lanes' clock about 30 ps later than
the router, and the flow repairs against a different clock. A wide trunk
cannot be signed off with these rules, so the trunk went back to the
minimum width.

``top-route-22``: M8 at the minimum width
-----------------------------------------

- The trunk runs east and west on M8 and north and south on M7, both at the
  minimum width with twice the spacing; every other clock net is held to
  M4 to M7 as before, and only the clocks' layer range reaches M8. By the
  kit's rules a 139 um M8 wire has 1,195 ohm (OpenROAD) or 1,364 ohm (the
  router) and 8.7 fF in both, against 1,666 to 1,804 ohm and 13.3 fF on
  M6; both extractions agree at the minimum width. A stage takes least time
  per micron at about 220 to 250 um on M8 (0.196 ps/um at 220, against
  0.284 on M6 at 140), and the repeaters stay 220 um apart. The trunk uses
  the M8 tracks between the die's south edge and the first M8 strap of the
  grid (5.08 um), where no strap stands. The kit's deck, run on the two-cell
  test's GDS, marks only rules that the sign-off counts as the stock
  blocks' own (``M8.W.3``, ``M8.S.8``, ``V8.M8.EN.1``, ``V7.M8.AUX.2``).

Results: the estimate at the clock tree put the leaf repeaters at 220 ps
(338 ps in ``top-route-21``, 362 ps in ``top-route-20``) and gave the strip
three delay buffers. At global route the strip registers came 160 ps after
the lanes' (lane registers 375 ps, strip 535 ps at SS on the global
routes), setup was -74.0 ps on paths from the strip into the lanes, and
the routed repair left nine router markers at the return buffer's pins
and a short that stopped the extraction. The stage failed.

The plan routes the top on M1 to M7 and keeps M8 and M9 for power, and has
the trunk on double-width M6. Double width is not a width of M6, the legal
0.16 um cannot be signed off with the kit's rules, and the minimum width
misses the budget, so the trunk takes M8 tracks that the grid leaves free;
no strap moves.

``top-route-23``: no strip delay
--------------------------------

- The count of delay buffers at the strip tap is now a setting
  (``strip_delay_buffers``) read from routed runs; empty, the estimate sets
  it as before. Two layouts ran side by side, with none and with one.

Results: with one buffer setup was -22.9 ps at global route and the routed
stage stopped on a short again; with none (``top-route-23``) setup was
+5.5 ps at global route and the routed stage ended at setup +11.5 ps, hold
+7.0 ps, with no router marker. Flat: every session passes; the latest
clk_core arrival is 560.7 ps at SS (lanes 526.5 to 557.4 ps, strip 470.7 to
544.3 ps), 452.1 ps at TT and 402.4 ps at FF; skew 23.0 ps in a lane and
90.0 ps over the block at SS; setup +13.4 ps and hold +5.6 ps at worst.
Sign-off timing (``top-slack-23``): setup +20.1 ps at SS, electrical and
clocks pass, but hold in shift at FF is 2.3 ps short at six AXI inputs
(``axi_rdata[125]`` into ``u_axi.r_data[125]``). The port budgets count
from the strip register nearest the mean clock arrival, which the SDC
picks where it is read; the routed stage read it on the global routes'
estimate, before any extraction.

``top-route-24``: constraints read again on the extraction
---------------------------------------------------------

- The routed stage reads its constraints again once the routes are
  extracted, ahead of the routed repair, as sign-off reads them.

Results: before the repair the re-read constraints gave setup -49.5 ps and
hold -23.4 ps, which the repair took to +5.8 ps and +5.8 ps; no router
marker. Flat: every session passes, insertion 560.7 ps at SS, setup
+8.1 ps. Sign-off timing (``top-slack-24``): the AXI inputs pass; one end
is 0.6 ps short of hold in shift at FF, ``u_csr.bridge_rdata[23]`` into
``u_apb.apb_prdata[23]``, which this flow's extraction puts at +5.8 ps.

``top-route-25``: routed hold margin 8 ps
-----------------------------------------

- The routed repair pads hold to 8 ps (was 5).

Results: flow setup +6.8 ps, hold +10.2 ps, no router marker. Sign-off
timing (``top-slack-25``, ``--only slack``): setup +4.7 ps; the same end,
``u_csr.bridge_rdata[23]`` into ``u_apb.apb_prdata[23]`` in shift at FF, is
still 0.6 ps short. In shift the APB tree takes the test clock about
260 ps after the strip's registers, so the path carries five delay cells,
and in func it is the clk_core to pclk crossing with its 673.4 ps bound,
620.8 ps at SS.

``top-route-26``: a hold ECO on the routed design
-------------------------------------------------

- The routed stage ends with a scripted ECO: the last delay cell ahead of
  each end that sign-off found short of hold takes the next larger delay
  cell, and the edit is placed, routed and extracted on the routed design
  (``follow_edits -detailed``). The list holds the one end of
  ``top-slack-25``; its ``HB3xp67`` became an ``HB4xp67``. Tried first on
  the routed database: one more cell ahead of the pin took the func bound
  over, by 7.4 ps with an ``HB2xp67`` and 2.8 ps with a ``BUFx2``.

Results, on the ECO of ``top-route-25``'s database: no router marker,
flow setup +1.2 ps (the crossing's bound) and hold +10.2 ps. Sign-off
timing (``--only slack``): all 39 items pass, setup +4.7 ps, hold +3.0 ps.
Its whole run (``top-signoff-4``) was stopped after 3,360 s, when lvs had
failed on ``wells``: 15,194 n-wells reached no tap, because the edit
session of ``follow_edits`` had taken every filler and decap out of the
rows (590,441 before, none after). By then 26 checks had passed, among them
slack, electrical, clocks, power, grid, macros, mutants, coverage and ir
(2.26% on VDD, 2.29% on VSS).

The ECO now holds the fillers in place during the edit, takes out those of
the resized cell's row within 2 um of it, and fills the gaps with plain
fillers afterwards (a decap placed after routing can break spacing to the
wires). Rebuilt from the floorplan: the same flow figures, 590,478 fillers
and decaps, no router marker, and flat timing and ``make measure-top`` as
above. ``top-check-26`` (``signoff run --only lvs,placement,slack``):
placement 4 of 4, slack 39 of 39 (setup +4.7 ps, hold +3.0 ps at their
worst) and lvs 7 of 7, wells among them. The whole run on this layout is
still to be made.
