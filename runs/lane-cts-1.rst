First clock tree of the lane
============================

Run ``lane-cts-1`` built the lane's trees on the placement of run
``lane-place-3`` (same netlist) with SLVT buffers, a skew bound of 40 ps and
the SRAM clock pins taken off the net before the tree and hung on the leaf
net of the nearest register afterwards. Hold was repaired at SS, TT and FF
with a margin of 6 ps. The stage failed on its run record.

Three faults were found in the log and the reports.

The tree builder stopped at the vin clock mux, an ``AO22x2`` gate, and
reported the ``vin_clk`` tree with one sink. The 263 video registers hung
unbuffered on the mux output (log lines in ``tools/log_excerpts.rst``, run ``lane-cts-1``).

A second call of the builder on the mux output net alone built that tree
(263 sinks, 78 to 84 ps) and kept the clk_core tree. A first try that named
all three nets in one call left the registers behind the 41 clock gates
without buffers (3.9 ns of slew), so the gated nets must stay with the
builder's own search.

An SRAM clock pin hung on a leaf net loaded a ``BUFx6f`` that already drove
about 25 registers with 25 fF and a long wire. The window macro 1 was clocked
at 355.8 ps against 218 to 238 ps for the registers, and the worst setup
path started at the input FIFO's read clock (log lines in ``tools/log_excerpts.rst``, run ``lane-cts-1``).

Each SRAM clock pin now gets its own buffer on the net that feeds that leaf
buffer. A ``BUFx4f`` still left the FIFO's clock 56 ps after its capture
register (run ``lane-grt-2``), and a ``BUFx12f`` serves (run ``lane-grt-3``).
Clock gates are no longer taken as the nearest register, since the tree
reaches them about 100 ps early.

The check that every end is timed failed on ``scan_in[0]`` to ``[7]``,
which have no load until the scan chains are stitched. From the clock tree
on, the stages left that check out until the chains were stitched in the
placement stage; it is back in every stage since run ``lane-route-7``.

=============================== ============ ============
Figure (SS unless named)        lane-cts-1   lane-grt-3
=============================== ============ ============
Window macro 1 clock (ps)       355.8        274.6 max
WNS after the tree (ps)         -29.6        -14.0
TNS after the tree (ps)         -1706.5      -216.1
Hold after repair, worst (ps)   8.0          6.0
=============================== ============ ============
