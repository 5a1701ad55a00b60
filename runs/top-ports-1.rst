Top ports: buffers at the pins and shift-mode hold into the lanes
=================================================================

The top's first sign-off runs with a routed top (``top_p1`` on
``top-route-9``, ``top_p2`` on ``top-route-10``, each ``signoff run
signoff/ids_top.toml --only`` with the layout checks and no drc, lvs or
power) passed routing, placement, macros, structure, crossings, equiv, rtl,
clocks, sdc, constrained, exceptions and corners. Setup passed in
``top_p1`` (+10.6 ps). The misses were at the ports.

In ``top-route-9`` the flow put a buffer on each reset, video, AXI, APB and
scan port whose pin met logic, where the tool chose to place it. Sign-off
then reported:

- ``port_buffers``: 7 ports meeting logic, all ports that had met a buffer
  or a register at placement, whose buffer timing repair later removed.
- slew 0.338 ns at SS on the pclk mux input, 291 um from the pclk pin.
- hold in shift mode at FF, -39.5 ps on 48 scan inputs into the lanes
  (``scan_in[31]`` to ``g_lane[3].u_lane/scan_in[7]``): the port buffer
  speeds the edge that sign-off's port driver gave a long wire. A session of
  the flow on the same database (all scenes, extracted) saw these paths
  met: its worst shift hold at FF was -13.1 ps on a return buffer macro.
  Sign-off takes each corner's own mean-arrival register as the reference
  of the port budgets, and the flow one register for all corners.

``top-route-10`` placed the pclk mux at its pin and left the scan inputs
unbuffered. In ``top_p2`` 28 ports then met logic with no buffer, one scan
input missed its 673.4 ps bound into the top's own chain by 21.5 ps, and
the pclk tree, now behind a mux at the east edge, took scan_clk 370 ps
after clk_fab, so 13 synchronizer inputs missed shift hold at FF by up to
53 ps. That run was stopped by the machine's memory limit in the routing
check, with two other runs beside it. Its report showed a further slew miss
(0.337 ns at SS) on ``apb_prdata``: registered outputs had been skipped, and
repair buffers drove them from 330 um inside the die.

The flow now puts a buffer at the pin of every listed port, registered ones
too, keeps it from timing repair, buffers pclk at its pin and leaves its
mux where placement puts it, and repairs the scan inputs' shift-mode hold
with 50 ps of margin (``shift_input_hold_margin``). ``top-route-11`` was
built before the registered outputs got their buffers and still has the
``apb_prdata`` slew (0.36 ns in the flow's report). ``top-route-12`` was the
first with all of it: its electrical check passed, and setup missed by
9.3 ps at SS on four paths from the lanes to the arbiter. A setup margin of
10 ps in every repair (``top-route-13``) left -6.6 ps and raised the SLVT
share to 31.7%, so it was dropped. ``top-route-15`` keeps margins of 5 ps
for setup and hold only in the repair on extracted wires, and its lane
buffers ``csr_rdata`` at the pins, whose slew at the top was 0.325 ns: its
electrical check passes, setup +1.6 ps, and hold in shift mode at FF misses
by up to 6.5 ps at 15 ends, on APB and AXI inputs and one crossing.
