Long paths of the lane in RTL
=============================

Run ``lane-place-4`` placed the lane at the slow corner with ideal clocks
and missed the clock by 64.1 ps. Synthesis had estimated a miss of 157 ps.
Its worst ends were the free return space of the memory client, the
position accumulators of the horizontal filter and, in the routed run
``lane-route-5``, the tile writer's line address, the vertical filter's line
position, the dot products and the window refill::

  -64.1 u_memctl.credit[5]$_DFFE_PP_/D
  -50.1 u_rebuild.u_hfilter.luma_step[23]$_DFFE_PP_/D
  -45.0 u_rebuild.u_hfilter.chroma_step[25]$_DFFE_PP_/D

The loader's request valid and burst length were decoded from its state and
went through the credit check, the arbitration and the request load of the
memory client, then back to the loader as ``rd0_req_ready``. Synthesis
reported this path as out of reach, and then built every other path only
for the period that it could reach. Its adders became ripple chains of full
adders, so the accumulators and products fell short in placement although
their logic is short.

Each read client's request is now taken into a holding register in the
memory client, and ``rdK_req_ready`` depends only on that register, on
``job_abort`` and on ``mflush``. The head entry of the return order queue is
kept in registers, so a return beat is steered without the choice among 32
entries and the window refill keeps its cycle. The tile writer adds the
stride to the low 12 bits of the line address and takes the carry into the
upper bits in the next cycle, holding off pixels for that cycle. The filters
sum their next step positions a cycle ahead.

================================ ============== ==============
Figure                           lane-place-4   lane-place-5
================================ ============== ==============
synthesis cells                  101,118        101,698
synthesis estimate (ps)          -157           -93
placed worst setup slack (ps)    -64.1          -6.6
placed total negative slack (ps) -4049.1        -12.0
placed worst hold slack (ps)     -7.1           -7.0
================================ ============== ==============

The worst placed ends are now the window's interpolator address (-6.6 ps,
from ``request_word`` through the modulo-21 and modulo-6 arithmetic) and the
matcher readers' addresses (+0.9 ps). The synthesis estimate names a matcher
reader path. An earlier netlist with the memory client and tile writer
changes only gave +2.1 ps after the clock tree. The clock tree, routing and
the dot products were not run again on this netlist, and the dot products
have no extra pipeline stage.

The lane and top testbenches pass on this RTL, and the longest block search
stays at 556 cycles. One top run of the register test with a random start
state (seed 14) failed once, on a tree in which other units were changing at
the time. Every change alone, both pairs and the final tree passed that test
with seeds 14 to 18. Its cause was not found.
