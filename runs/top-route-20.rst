Top routes 18 to 20: the drop, the lane outputs, the trunk and the shift hold
===========================================================================

Three layouts of the top on the lane of ``lane-route-15``, each from the
floorplan, against the misses of ``top-signoff-2`` and of the flat
measurements on ``top-route-17``. Flow figures are the routed stage's
summary; sign-off figures come from ``signoff run --only`` with a folder of
their own; flat figures from all six sessions of ``make measure-flat``.

``top-route-18``
----------------

Changes, each from a report of ``top-route-17``:

- Drop. ``top-signoff-2`` read 4.57% in a bowl about 350 um wide over the
  strip's centre, about 30 mV at bumps 43 um apart, smooth between bumps:
  the current spread along the M8 and M9 straps (1.6 um every 21.6 um, the
  deck's 0.4 ohm a square). The straps are now 2 um, the deck's widest
  (M8.W.5, M9.W.5), a VDD and VSS pair every 7.2 um, 3.75 times the metal
  each way. ``scripts/bump_map.py`` keeps the bumps 43.2 um apart and now
  feeds every strap of a bump's rail under its 16 um pad, not only the one
  strap that stood under it before; on the old straps it gives the same map
  as before.
- Setup at lane 7's ``mwr_valid``: the lane's pin drove 37.9 fF of wire to
  its first repeater. Every strip-facing lane output (1,664 pins) now drives
  one buffer placed just above the lane's pin band.
- The top's own scan chains 64 to 71 keep 20 ps of shift hold margin in the
  flow, where all scan inputs had 50; in func they are bound by one period
  and missed it by 9.6 and 5.9 ps.
- Trunk wires at four times the minimum width (was twice), against the
  flat insertion of 672.1 ps.
- A ``set_min_delay`` from each top scan input of lane chains 1 to 4 to
  the lane pin, for the flat shift hold. It did nothing: the timer found no
  path ending at those pins ("no path can end"), since the lane's view
  relates them to ``vin_clk``, which shift holds low. It was taken out.

Results: flow setup +4.1 ps, hold +5.8 ps, no router markers. Sign-off
timing (``top-timing-18``): setup at SS in func -1.9 ps at one end (lane 4's
``mwr_data[39]`` into the write bus), where ``top-signoff-2`` had -20.0 ps
at three; hold passes. Drop (``top-ir-18``): 1.92% on VDD, 2.18% on VSS,
against 2.5%, at the write buffer macros. Flat: setup +5.4 ps at SS; the
latest clk_core arrival rose to 700.4 ps, set now by the strip registers
(658.8 to 700.4 ps against the lanes' 636.3 to 668.8 ps); the strip delay
had taken two buffers and stood 10 ps over the lanes' mean in the
placement estimate, and came out about 18 ps later still once routed.
Shift hold -53.1 ps at SS at the same vin-domain chain heads.

``top-route-19``
----------------

- The strip delay takes a buffer only while the strip stays at or below
  the lanes' mean in the estimate.
- A chain of two ``HB4xp67`` delay cells stands at each lane pin of chains
  1 to 4 (64 cells), for the shift hold that neither the flow nor sign-off
  sees.
- The clk_core mux in SLVT (``AO22x2_ASAP7_75t_SL``): in RVT it took 48 ps
  at SS (flat, ``top-route-18``).
- Trunk repeaters ``BUFx24`` for ``BUFx12f``, from the kit's tables, which
  give it 7 ps less at the tree's nodes.
- Routed setup margin 10 ps (was 5), since sign-off read 6 ps below the
  flow at one end.

Results: flow setup +8.4 ps, hold +7.2 ps. Flat: the latest arrival 702.2 ps,
now in the lanes (675.7 to 702.2 ps): ``BUFx24`` is slower than ``BUFx12f``
at the single stretches of trunk, which carry about 25 fF, and cost 33 ps.
Shift hold -65.9 ps: the delay cells were gone, because the tool appends a
number to the names given to ``insert_buffer``, so ``set_dont_touch`` by
name found nothing and the repair removed them.

``top-route-20``
----------------

``top-route-19`` with ``BUFx12f`` repeaters again and the delay cells taken
as ``insert_buffer`` returns them. Flow setup +8.6 ps, hold +7.1 ps, no
router markers. Sign-off timing (``top-timing-20``): every slack item
passes at every corner in both modes. Flat: every session passes setup and
hold (SS func +10.0 ps setup; shift hold +15.8, +10.7 and +6.2 ps at SS, TT
and FF); the latest clk_core arrival is 653.6 ps at SS in lanes 0 to 3,
650.8 ps in lanes 4 to 7 and 649.0 ps in the strip, against 650 ps (TT
530.9 ps, FF 469.2 ps). ``make measure-top``: SLVT 29.56% of the top's
cells against 28%, hold buffers and the floorplan pass.

The routed repair aims at its setup margin and takes SLVT freely. The
routed stage now ends with a swap of SLVT cells to LVT, where every output
keeps 40 ps of setup slack, 400 at a time from the most slack down, each
batch kept only if the worst setup slack holds, down to 26.5% of the cells.
The flavours share footprints and pins, so no wire moves. On
``top-route-20`` it took 1,600 cells to LVT and the share to 26.42%, with
the worst setup slack unchanged at 8.6 ps. The stage was rerun with it;
that layout is the one the whole sign-off ran on.

Not done: the clk_core insertion stays 3.6 ps over at SS. The farthest lane
pin is about 1,245 um of trunk from the south-west mux; per the kit's
tables, larger repeaters do not help at these loads, and the repeater
spacing of 140 um is about the best for the trunk's wire.

Whole sign-off
--------------

``signoff run signoff/ids_top.toml --record`` ran whole on this layout
(``top-signoff-3``, 7,257 s, after ``lane-signoff-8`` had passed on the
lane's GDS) and ended with SIGNOFF OPEN, 28 checks passing: setup +1.2 ps
and hold +3.4 ps at their worst over every corner and both modes, drop
2.26% on VDD and 2.29% on VSS (the worst now at lane 2's supply pins),
1,424.6 mW with the lanes' own power, lvs 7 of 7 and levels. drc stays open
under its ``tool:`` row: 2,297 markers on 992 of 4,958 windows, M4.W.3
2,253 and M4.S.2 44, and ``make measure-drc-macros`` places all of them
inside the kit macros' footprints in the lanes. Excerpt in
``doc/signoff/ids_top.txt``.
