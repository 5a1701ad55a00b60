Lane routed, clocks balanced in both modes
==========================================

Run ``lane-route-4`` was the first routed lane with no router markers. The
clock check (``make clocks-lane``) then failed in shift::

  shift  ss     scan_clk      24983       184.5       323.9     108.4   280.0   60 insertion over skew over
  shift ss scan_clk: latest u_formatter.pixel0[5]$_DFFE_PP_/CLK ...
  shift  ss     worst hold slack -60.8 ps

The vin mux's clk_core input was a sink of the clk_core tree and hung on a
leaf (``clknet_leaf_1_clk_core``), so in shift the vin registers saw the
whole clk_core tree, then the mux, the vin delay chain and the vin tree.
The stages had also repaired hold in func alone.

Run ``lane-route-5`` takes the mux's clk_core input off the net while the
trees are built and puts it back on the port's net. The first attempt then
left 233 registers without a clock in shift: the builder had copied the mux
to drive the vin tree, and the copies had no clk_core input. The trees are
now built without copies of gates (``-no_gate_clones``). The shift SDC is
read as a second mode with its own scenes at SS, TT and FF, and hold is
repaired in both modes at the clock tree, at global route and after
detailed routing.

=============================== =============== ===============
Figure                          lane-route-4    lane-route-5
=============================== =============== ===============
vin delay cells                 4               5
scan_clk insertion, SS (ps)     323.9           258.0
scan_clk skew, SS / FF (ps)     108.4 / 53.5    21.2 / 32.4
clk_core insertion, SS (ps)     not read        257.9
Hold, shift, FF (ps)            -36.7           4.0
Hold, func, FF (ps)             8.8             4.0
WNS / TNS, SS (ps)              -42.1 / -1385   -48.6 / -3117
Router markers                  0               0
=============================== =============== ===============

The hold figures by corner come from the clock check's own session; the
stage's summary gives 8.8 and 9.1 ps over its scenes. Hold buffers are 1,109 cells of 95.6 um2, 0.54% of the standard-cell area;
SLVT cells are 9.8% of all cells. Setup still fails on 100 or more ends,
led by the horizontal filter's phase steps and the vertical filter's
products; the same RTL missed by 60.5 ps already at placement with ideal
clocks, so the cause is the logic depth, not the layout. Shift-mode setup
and hold of the scan chains are not checked yet, as the chains are not
stitched.
