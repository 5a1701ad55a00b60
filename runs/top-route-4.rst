Top routing: strap stacks and the buffers' pin column
=====================================================

Runs ``top-route-4`` to ``top-route-8`` took the top from 12,060 router
markers (run ``top-route-3``) to none. Each run changed one thing that the
markers of the run before pointed to.

Of the 9,903 markers of ``top-route-3`` in the band above the lanes, 8,773
lay within half a micron of the same phase of the 10.8 um strap pitch. The
M7 straps were reached from the M2 rails by stacks of vias with pads on M3
to M6 as wide as the 0.544 um strap, one at every rail, and these walls
stood just where every lane's 580 pins come up into the strip. In run
``top-route-4`` the strip's rails reach M7 through narrow M5 straps
(0.12 um, 10.8 um pitch) and M6 straps (0.288 um, 21.6 um pitch), as in the
lane. The band above the lanes then held 81 markers, and global route setup
went from -92.7 ps to +4.1 ps.

Of the 1,269 markers left, 1,067 were on M4 at the west edges of four
buffer macros, and the same four in every later trial, whether cells stood
in the gaps or not and with the AXI pins on M5 or M7. Those four had an M5
track over their column of 212 pins (0.024 um squares on a 0.144 um pitch),
and the router reached every pin from that one track. The other eight had
their pins between two tracks and were reached on M4 from the west, with no
marker. In run ``top-route-5`` every buffer's west edge stands half an M5
pitch off the tracks: 79 markers were left, all between the M8 and M9 mesh
straps, whose 0.4 um spacing is under the deck's rule for straps of the
die's length (1.0 um). Run ``top-route-6`` has the wider spacing and ended
with no markers, setup +1.7 ps and hold +0.4 ps on the flow's extraction.

Run ``top-route-7`` took the views of ``lane-route-9`` and ended with 26
markers, all by the buffer macros, where the router named the wires over
the write buffers as the cause. Run ``top-route-8`` widens the gap beside
each buffer from 12 um to 16 um and routes with no markers, setup +1.5 ps
and hold +6.1 ps on the flow's extraction; its GDS is merged with the
lanes'.

======================== ============ ============ ============ ============ ============ ============
Figure                   top-route-3  top-route-4  top-route-5  top-route-6  top-route-7  top-route-8
======================== ============ ============ ============ ============ ============ ============
WNS at global route (ps) -92.7        +4.1         +15.6        +10.6        +3.7         +6.3
Router markers           12,060       1,269        79           0            26           0
WNS routed (ps)          --           --           --           +1.7         --           +1.5
Hold routed (ps)         --           --           --           +0.4         --           +6.1
======================== ============ ============ ============ ============ ============ ============

The measurements of ``make measure-top`` on ``top-route-8`` (one session,
openroad on the routed DEF): hold buffers 8,978 cells, 10.46% of the
standard-cell area against 7%, of which 3,511 cells sit on the top's own
ports and 2,660 on lane pins (1,280 of those on the video inputs, which hold
against the lanes' own vin tree); SLVT cells 21.85%; utilization 62.7%;
channels between lanes 7.97 to 8.02 um.
