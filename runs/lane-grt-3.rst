Lane global route
=================

Three runs took the lane through global routing; the third was the first
with no overflow and went on to detailed routing.

=============== ======== ========= ========= ========== ==========================================
Run             WNS (ps) TNS (ps)  Hold (ps) Overflow   Change
=============== ======== ========= ========= ========== ==========================================
lane-grt-1      -28.0    -805.4    7.5       2          first run, layer adjustment 0.25
lane-grt-2      -30.5    -835.1    9.4       1          vin tree, SRAM clock buffers, vin delay,
                                                        repair at 20 area units a period, 0.20
lane-grt-3      -20.4    -229.2    7.8       0          ``BUFx12f`` at SRAM clocks, 30 ps of skew
                                                        on purpose, 0.15
=============== ======== ========= ========= ========== ==========================================

The overflow of the first two runs was on single gcell edges over the
adjusted capacity, with free tracks left (the router's count of edges over the reserve), at the crowded
corner by the vector macros and at the north pins. An adjustment of 0.15
cleared it. The router writes its congestion report only when overflow is
left, so the stage counts the overflow from the router's final table and
deletes the old report first; a stale report had failed ``lane-grt-3``'s
first attempt on an overflow that was no longer there.

The worst paths at ``lane-grt-3`` are logic, not wire. The horizontal
filter's phase step (``u_regs.h_step`` to ``u_rebuild.u_hfilter.chroma_step``)
is a 26-bit ripple of ``FAx1`` cells, all SLVT already (log lines in ``tools/log_excerpts.rst``, run ``lane-grt-3``).

The other failing ends are spread over ``u_memctl.read_length``, the
horizontal filter's dot product and ``u_writer.accumulator``. The tree
builder found nothing to gain by skew on purpose beyond 21 ps. These need
RTL or synthesis changes, which are outside the layout.
