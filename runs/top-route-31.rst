Lane route 17 and top routes 31 and 32: lane outputs and the scan inputs' bound
================================================================================

``top-route-30`` left two classes open (``runs/top-route-27.rst``, "What
stays open"): setup and slew at the lane outputs into the strip, which the
whole run ``top-signoff-5`` failed, and the flat bound of one clk_core period
on the lanes' scan inputs in the functional mode. These runs fix both at
their cause. Flow figures are the routed stage's summary; flat figures come
from ``make measure-flat``; the probes named below were run by hand in a
scratch folder with the timer of the layout tool, reading the routed
netlist, the extraction of the flow's routed stage and one corner's Liberty,
with the SDC as sign-off reads it.

Lane outputs: the cause
-----------------------

``top-signoff-5`` failed the slew limit of 320 ps at ``mreq_addr[17]`` of all
eight lanes (325.4 to 331.5 ps) and setup by up to 8.9 ps on lane outputs
into ``u_arbiter.capture_addr``. The previous record read this as routing
round the crowded band over the lanes' north edges. The routed nets say
otherwise: from lane 7's ``mreq_addr[20]`` pin the top's net runs 2.7 um to
a repair buffer, and from ``mwr_data[39]`` about 1 um, with three repair
buffers in a row within 5 um of the pin before the kept buffer. The slow
part is inside the lane. Its SS view gave that output pin 31.9 fF of the
lane's own wire and 280 ps of slew at no load::

    pin("mreq_addr[17]") {
      capacitance : 31.8809;
      rise_transition(template_224) { values("279.96,482.62,1149.74"); }

162 of the lane's 208 strip-facing outputs had more than 100 ps of slew at no
load: each was driven from the register's inverter in the lane's logic,
over up to 150 um of wire to the north edge. Only ``csr_rdata`` had a
buffer at its pin (12.8 ps at no load). The lane's own run meets its output
budget with room (45 ps on ``mreq_addr[29]``), so the lane's repair had no
reason to drive these pins harder, and the top then inserted repeaters
right at the pin.

Fix: every strip-facing output of the lane gets a buffer at its pin
(``buffered_ports`` in ``flow/lane/settings.tcl``), as ``csr_rdata`` had.

``lane-route-17``
-----------------

Results: flow setup +12.3 ps (was +18.2), hold +6.0 ps (was +6.6), no
router markers. ``make measure-lane``: utilization 63.9%, hold buffers
0.91% of cell area (was 1.14%), SLVT 17.61% of cells (was 16.90%).
``make clocks-lane``: clk_core 263.7 ps at SS, skew 25.1 ps (was 265.2 and
34.7 ps); vin 252.3 ps.

The new SS view, read by a short script over its tables (the clock-to-output
at 3 fF beyond the pin's own capacitance, and the slew at no load):

=============================================== ============= =============
Lane outputs to the strip (208)                 lane-route-16 lane-route-17
=============================================== ============= =============
worst slew at no load                           280.0 ps      85.2 ps
outputs over 100 ps of slew at no load          162           0
clock to output at 3 fF, mean                   403.9 ps      412.8 ps
clock to output at 3 fF, worst                  460.0 ps      481.3 ps
=============================================== ============= =============

The buffer at the pin leaves the long wire inside the lane, ahead of the
buffer, so the clock to output barely changes, and for some pins grows:
``mreq_addr[29]`` now spends 131 ps between a ``BUFx10`` and its port buffer
(29.2 fF). What changes at the top is that the pin no longer needs the
top's repeaters and its slew no longer follows the top's load.

``top-route-31``
----------------

- Twelve ``BUFx2`` cells ahead of every lane scan input in place of
  eighteen. On ``top-route-30`` the eighteen took 528 ps at SS and left the
  func bound 58.5 ps short (flat), while shift hold at FF kept 150 ps at
  lane 7's inputs, the least of all lanes, both flat and against the lane's
  FF view (probe). Each cell takes about 29 ps at SS and 10.7 ps at FF.

Results: flow setup +0.6 ps, hold +10.2 ps, no router markers. Flat, the
func bound still failed, by 43.5 ps at SS on lane 7's ``scan_in[6]``:

::

    lane7_scan6_delay1115743/Y (BUFx2_ASAP7_75t_R)    28.2  338.6
    hold16721/Y (HB3xp67_ASAP7_75t_R)                 78.3  416.8
    hold16722/Y (HB4xp67_ASAP7_75t_R)                107.4  524.2
    lane7_scan6_delay1215744/Y (BUFx2_ASAP7_75t_R)    53.5  577.7

Hold repair had put ``HB`` cells on chains of lanes 4 to 7 and ahead of
their port buffers, because the flow kept a 50 ps shift hold margin at the
lane scan inputs. Against the lane's FF view the least hold on any lane
scan input was then 94.2 ps (lane 4, chain 5, probe), so the margin bought
delay that the FF corner did not need and the SS corner could not afford.
The whole run ``top-signoff-6`` on this layout was stopped after 13 checks,
before timing, since the layout was to change.

``top-route-32``
----------------

- The lane scan inputs keep a 10 ps margin in hold repair, in place of 50
  (``shift_input_hold_margin`` in ``flow/top/settings.tcl``).

Results: flow setup +1.1 ps, hold +10.0 ps, no router markers.
``make measure-top``: utilization 62.0%, hold buffers 5.20% of cell area,
SLVT 25.73% of cells. The probe at SS in the functional mode gave a worst
setup slack of +8.9 ps and no slew violator.

============================================ ============= =============
Top, flat and measured                       top-route-30  top-route-32
============================================ ============= =============
flow setup / hold                            -4.0 / 7.9 ps +1.1 / 10.0 ps
flat setup, SS func, every path              -58.5 ps      +8.9 ps
flat setup between registers, SS             -2.4 ps       +8.9 ps
flat hold, worst of six sessions             +6.6 ps       +6.0 ps
flat clk_core insertion, SS                  630.6 ps      626.7 ps
hold buffers (make measure-top)              3.70%         5.20%
SLVT cells                                   25.95%        25.73%
============================================ ============= =============

The worst flat hold, 6.0 ps at FF in shift, lies inside a lane, as the
lane's own run reads it (``make clocks-lane``: 6.0 ps at FF).

``top-signoff-7`` on ``top-route-32``
-------------------------------------

The whole run was stopped after 16 checks, once slack had failed: setup at
SS in func, -4.8 ps, on one end, ``scan_in[68]`` into
``u_apb.bridge_wdata[27]``, the bound of one clk_core period from an east
scan pin of the top's own chains. Electrical passed (13 items): the slew
at the lane outputs is met. The path runs 270 ps of repeaters west and
then 390 ps of hold buffers, which hold repair put there under the 20 ps
shift margin of ``scan_in[71:64]``; against the FF view those inputs kept
54 to 68 ps of shift hold (probe).

``top-route-33``
----------------

- The top's own scan inputs keep a 5 ps shift hold margin, in place of 20.

Results: flow setup -0.4 ps at one end (``u_axi.r_data[124]``), hold
+10.2 ps, no router markers; ``make measure-top``: hold buffers 5.19%, SLVT
25.71%, utilization 62.0%. Flat SS func: +0.6 ps.

``top-signoff-8`` (whole, ``--record``) failed slack at 27 minutes:

::

    fail setup/func/SS: -0.011082 ns (at least 0), scan_in[69] to u_apb.bridge_address[3]$_DFFE_PP_/SI;
        3 of 19358 endpoints miss, by 0.01942 ns in all
    fail hold/shift/FF: -0.008307 ns (at least 0), u_axi_error_crossing.request[7]$_DFF_P_/QN to
        u_axi_error_crossing.u_request_sync.meta[7]$_DFF_P_/D; 8 of 19130 endpoints miss, by 0.04098 ns in all

The run was left to go on, so that its other checks, drc among them, are
judged on this layout.

Extraction: the cause of the flow's optimism
--------------------------------------------

The flow read ``scan_in[69]`` 4.96 ps over its bound, sign-off 11.14 ps
under. The probe reproduces both figures from the same netlist, views and
SDC, by the parasitics alone: with the flow's ``detail_route.spef`` it
reads +4.96 ps, with sign-off's ``parasitics/SS.spef`` -11.14 ps (and
-8.06 ps of hold at ``u_axi_error_crossing.u_request_sync.meta[7]`` in
shift at FF, where sign-off read -8.31 ps). The two extractions differ: on
``lane-route-17`` the flow's SPEF holds 1,206,001 resistors and 38.95 MOhm
in all, sign-off's 1,093,905 and 39.70 MOhm.

Sign-off's parasitics step (``parasitics/SS.tcl`` in its run folder) sets
each cut layer's resistance before it extracts (V1 to V3 17.2 ohm, V4 and
V5 11.8, V6 and V7 8.2, V8 and V9 6.3), the values that the kit's
``setRC.tcl`` gives the wire estimator, while the kit's LEF gives the cut
layers none. Set the same way in the lane's routed stage (a trial build of
the lane in a scratch folder, ``lane-route-18``), they left the flow's
extraction unchanged: the SPEF and the netlist came out byte for byte as in
``lane-route-17``. The layout tool's extractor takes via resistance from
elsewhere, and its option to take resistance from the LEF gave 42.43 MOhm,
further off. The trial was not kept. The cause of the difference is
therefore not settled; what stands is that sign-off's parasitics read
some long top paths up to 16 ps worse.

Two changes follow:

- Flat timing reads each level's parasitics from its sign-off run, once
  ``scripts/same_layout.py`` has shown that the run judged the present DEF
  (``tests/measure.mk``). Flat timing on the flow's extraction had passed
  the ends that sign-off failed.
- The tight ends of ``top-signoff-8`` have little room either way, and
  delay cells that slow down less from FF to SS widen it. The kit's tables
  give ``HB4xp67`` 74.8 ps at SS and 37.8 ps at FF in RVT (1.98 times),
  56.1 and 31.6 ps in LVT (1.78) and 46.4 and 28.2 ps in SLVT (1.65), at
  the same slew and load; with the derates of the SDC the ratios are about
  2.2, 2.0 and 1.8. Hold repair at the top now takes LVT delay cells
  (``hold_delay_cells``); SLVT would take the top over its 28% share.

``top-route-34``: hold repair given LVT delay cells
---------------------------------------------------

- ``hold_delay_cells`` names the LVT ``HB1xp67`` to ``HB4xp67`` in place of
  the RVT ones.

Built at eight threads in a scratch build folder (its lane is
``lane-route-17`` built again there, with the same netlist and
extraction) and copied to ``build/``. Hold repair took none of the LVT
delay cells; it built hold from plain RVT buffers instead, which the
netlist's hold cells show:

============================ ============= =============
Cells named ``hold``         top-route-33  top-route-34
============================ ============= =============
``HB1xp67`` to ``HB4xp67``   3,276 (RVT)   0
``BUFx2_ASAP7_75t_R``        563           3,286
``BUFx4_ASAP7_75t_R``        74            2,792
other buffers                123 or more   68
hold buffers, share of area  5.19%         8.31%
============================ ============= =============

The ``top-route-33`` column counts the eight most frequent kinds only; the
folder holding that layout was later rebuilt with these settings by a
picture target, and came out cell for cell as ``top-route-34``, so the
flow repeats exactly here too. Why repair passed the LVT delay cells by
was not found; their Liberty
carries no ``dont_use``. Results: flow setup +8.5 ps, hold +10.2 ps, no
router markers; ``make measure-top``: hold buffers 8.31% of cell area,
which fails the limit of 7%, SLVT 24.73%, utilization 62.0%;
``make equiv-top``: equivalent.

``top-signoff-9`` (whole, ``--record``, ``-j 14``) on this layout: SIGNOFF
OPEN, 28 checks passed, drc open on its ``tool:`` row (below).

What stays open
---------------

- ``top-signoff-9`` (started 23:42 at 14 cores, ended 01:49) is SIGNOFF
  OPEN: 28 checks pass (slack +7.5 ps setup, +9.9 ps hold; drop 2.21%;
  lvs, routing, levels and goals among them) and drc stays open on its
  ``tool:`` row, with 37 M4.S.2 and 2,395 M4.W.3 markers that ``make
  measure-drc-macros`` places all inside kit macro footprints in the lanes
  (DRC PASS). It is the top's first whole run with no open row but that
  one; the layout still fails the hold-buffer share (8.31%).
- Hold buffers on ``top-route-34`` exceed 7%. The next layout should keep
  RVT ``HB`` cells where they serve and mend the tight ends (the top's own
  scan inputs into ``u_apb``, the ``u_axi_error_crossing`` synchronizers)
  by a routed ECO that times on sign-off's parasitics, or give the pclk
  tree a shift clock nearer to the clk_fab tree's arrival.
- The difference between the flow's extraction and sign-off's is not
  explained.
- Flat timing on the sign-off runs' parasitics has not been run.
