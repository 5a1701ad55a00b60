Top clock trunk
===============

The top's clk_core trunk is built by ``flow/top/cts.tcl`` on the placement of
the top with the routed lane's abstract and views (run ``lane-route-5``).
Three runs decided its form.

In run ``top-cts-1`` the mux's ``AO22x2`` gate drove the first 133 um of
wire itself, and the first repeater saw the edge 183 ps after the port at
SS. The lanes' registers came at 739 ps on average, against the budget of
650 ps from the port to any register. A ``BUFx12f`` beside the mux brought
the first repeater to 61.5 ps. ``BUFx24`` repeaters in place of ``BUFx12f``
made the trunk slower (450 against 416 ps at the far node), so ``BUFx12f``
stays. The new trunk and delay cells had no supply connection until
``global_connect`` was added to the stage.

The same run repaired hold in shift at up to 3,876 ps, on the crossings
between clk_core, clk_fab and pclk, and left 503 ends that no count of
buffers could reach. In shift the test clock ran unbuffered from the east
pins to the clk_core mux at the south-west corner, and the APB registers by
the east pins were clocked about 4 ns before the clk_core registers. Run
``top-cts-3`` drives scan_clk through a line of repeaters down the east
margin and along the south margin to the mux, and takes the scan_clk inputs
of the clk_fab and pclk muxes from the clk_core strip branch, so that in
shift the three domains hang off one trunk. Hold then closed in both modes.

Arrivals at SS with the derates, from run ``top-cts-3`` (estimated wires):

=================================== ============
Point                               Arrival (ps)
=================================== ============
first repeater, by the mux          61.5
centre node (``trunk_6``)           258.9
lane pins (``trunk_9`` and peers)   415.5
strip tap (``trunk_16``)            327.7
lane registers, mean                652.5
strip registers, mean, 4 delays     661.9
=================================== ============

The lane registers' mean arrival is the lane pin's arrival plus 209.5 ps,
the mean of the earliest and latest clock paths of the lane's SS view at a
slew of 30 ps. The clk_core budget of 650 ps is missed: the trunk is 1,245
um from the mux to each lane pin, because the die is 1,335 um wide where
the plan had about 966, and at about 0.3 ps/um it takes 415 ps against the
330 ps that the plan gives it. The lanes' own 258 ps at SS stays inside its
280 ps. Closing it needs the port nearer the centre of the south edge, a
trunk above M6, or a narrower die; each changes the plan and needs its
review.

Setup misses by 116 ps at ``top-cts-3``. The worst ends are the lanes'
``scan_in`` and ``mflush`` pins, bounded in func by one clk_core period from
the east pins (up to 790 ps of wire to lane 0), the arbiter's slot
registers fed from the lanes' request ports across half the die, the AXI
write data and the csr answer. These are floorplan distances of the wider
die, not the tree. The hold repair added 5,185 buffers.
