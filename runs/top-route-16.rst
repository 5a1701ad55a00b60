Top: drop in the strip, delay cells for hold
============================================

Run ``top-signoff-1`` left the top with 10.3% and 10.6% of static drop at
the buffer macros, against 2.5%, and ``make measure-top`` with hold buffers
at 7.72% of the standard-cell area, against under 7%, 3,006 of them at the
top's own ports. Runs ``top-route-16``, ``-16a`` and ``-16b`` took the cures
on the zero-line lane of ``lane-route-14``, ``top-route-17`` on the final
lane.

Drop at the buffers. The drop analysis feeds each buffer macro at its
centre, and with the strip's M5 straps 10.8 um apart at most one strap pair
crosses a buffer 8.36 um wide, so the current ran along the macro's M4 bars.
Each buffer now has the lane's grid over it: pairs of 0.408 um M5 straps,
one over the centre and the rest every 1.35 um, joined to M4 and to the
strip's M6 straps. In ``top-route-16`` the worst drop moved off the buffers
to the cells at the centre of the strip (``signoff run --only power,ir``,
folder ``build/signoff/top_ir1``):

::

   fail drop/VDD: 6.1501 % (at most 2.5), 43.1 mV at sram_clock14808 (770.418, 359.37)
   fail drop/VSS: 5.4157 % (at most 2.5), 37.9 mV at sram_clock14782 (599.94, 359.64)

Of the 25,319 VDD nodes below 97.5%, all lie between x = 500 and 800 um and
above y = 300 um, where the AXI master, the return bus and the buffers hold
most of the strip's cells. The cells' current runs along 0.018 um M2 rails,
about 46 ohm per um, to the nearest via stack under an M5 strap. That run
grows with the square of the strap pitch, and the lane, whose M5 straps
stand every 1.35 um, drops 0.48%. ``top-route-17`` sets the strip's M5
straps every 2.7 um and its M6 straps every 10.8 um.

Hold buffers. Hold at the video inputs takes each lane's vin insertion,
since the top times the lane by its Liberty view, and the video budget
counts from the vin clock at the port. The flow's hold repair used BUFx2
cells of 16.7 ps at FF for 0.073 um2. The HB1 to HB4 delay cells (HB4xp67:
37.8 ps for 0.102 um2) are now let in for hold repair alone, at the clock
tree and global route stages, and barred again after it.

========== ============ ============= ======== ======== =====================
Run        Buffer       Delay cells   Hold     SLVT     Setup / hold at the
           straps       for hold      buffers  cells    flow (ps)
========== ============ ============= ======== ======== =====================
16         yes          yes           4.32%    32.40%   +0.5 / -0.8
16a        no           yes           4.26%    27.07%   +3.2 / +6.0
16b        yes          no            7.97%    29.09%   +2.5 / +6.9
17         yes, and     yes           4.42%    26.85%   -0.1 / +5.3
           dense strip
========== ============ ============= ======== ======== =====================

Runs 16 to 16b ran on the zero-line lane, run 17 on ``lane-route-15``. In
every run global route's repair adds about 10,000 SLVT buffers (named
``load_slew``) on nets into or over the lanes, so the SLVT share moves by a
few points from run to run. Run 17's SLVT share passes by 1.2 points. The
setup miss of 0.1 ps at SS in run 17 is the flow's reading; the sign-off's
is in ``top-signoff-2``. Shift-mode hold at FF, which missed by 6.5 ps at
sign-off on the APB and AXI inputs, now has 10 ps of margin on those inputs
in the flow; the flow's last miss in run 16 was an AXI output in shift at
FF, whose register sits 220 ps before the ports' reference in that mode.
