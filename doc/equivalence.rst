Equivalence
===========

The last netlist of each level, the routed ``detail_route.v`` with its
scan chains, clock trees, repair buffers, fill and tap cells, is proved
equal to the level's RTL by a sequential equivalence check. The lane is
proved with its sixteen SRAM macros and its input register file as boxes,
and the top with its twelve register files and the eight ``ids_lane``
instances as boxes, so the two proofs together compare the whole block,
apart from the parts listed below.

What is proved
--------------

For every sequence of inputs, every output port of the netlist and every
input pin of its boxes carry the values of the RTL once the registers have
settled, with ``scan_en`` held at 0. Registers are matched by behaviour,
not one to one by name. The RTL's own clock gates and clock muxes are part
of both designs, and ``scan_mode`` is left free, so the functional clocking
and the scan-mode clock selection are both compared.

In the lane, eight array reads can pass the end of their array, and the
RTL leaves the value unknown there (the field fetch's ``storage_odd``,
``storage_even``, ``group_line_a`` and ``group_line_b``, the horizontal
filter's three pixel windows and the vertical filter's window). An unknown
value of the RTL may match any value of the netlist. The top has no such
read and is proved without this allowance.

The proof does not cover:

- the scan path (scan inputs of the flops, lockup latches and
  ``scan_out``), which ``make scan`` simulates through every chain;
- pulses on clocks and resets, and the clock-domain crossings, since the
  levels have several asynchronous clocks;
- the inside of the boxes, which is the lane's own proof for ``ids_lane``
  and the macro models for the memories.

======== ====================== ============================ ==================================
Level    Input held             Output removed               Boxes
======== ====================== ============================ ==================================
lane     ``scan_en`` = 0        ``scan_out[7:0]``            8 ``fakeram7_128x64``,
                                                             4 ``fakeram_256x64``,
                                                             4 ``fakeram7_64x28``,
                                                             1 ``fakeregfile_64x64``
top      ``scan_en`` = 0        ``scan_out[71:0]``           12 ``fakeregfile_128x64``,
                                                             8 ``ids_lane``
======== ====================== ============================ ==================================

The whole top output ``scan_out`` is removed, although only bits 71 to 64
come from the top's own chains, because a port is removed whole. Bits 63 to
0 are wires from the lanes' ``scan_out`` pins to the ports.

Method
------

A reference is written from the RTL as one flat module, with the kit cells
that the RTL instantiates and the macros read from the slow-corner Liberty.
The netlist is copied without the removed outputs, which stay as nets, and
without the instances that have no connection (fill, decap and tap cells).
Synthesis writes its inner stages beside the netlist, and these guide the
search; they are read as hints and none of them is trusted. Each level is
proved whole, because the lane, at 111,160 instances without fill, takes
under a minute, so a proof unit by unit would add work and no strength.

A check passes only where the checker proves equivalence. A run that ends
with no answer fails like a difference. The check also fails when the
netlist, the synthesis netlist or the stages are missing, or when the
netlist is older than the synthesis netlist it should come from.

Results
-------

=================== ============================================= ============= ====== =======
Run                 Netlist                                       Result        Time   Memory
=================== ============================================= ============= ====== =======
equiv-lane-1        lane, routed                                  equivalent    37 s   3.1 GB
equiv-top-1         top, placed                                   equivalent    6 s    0.8 GB
equiv-top-2         top, routed                                   equivalent    8 s    0.8 GB
equiv-selftest-1    lane of equiv-lane-1, one AND2 made a NAND2   not           280 s  3.5 GB
                                                                  equivalent
=================== ============================================= ============= ====== =======

Times are the checker's wall time with four threads on a shared machine.
In ``equiv-selftest-1`` the changed gate drives bit 19 of the write data
of the first vector-store macro, and the difference was reported at that
pin.

A fault in the next state of a register is not always refuted with a
counterexample. On the routed lane before ``equiv-lane-1``, a NAND2 in the
read-data path of the register block made an AND2 ended with no answer
after 1,041 s. Such a netlist still fails, at the latest when the run's
time budget of 900 s ends, but without a trace to debug from. The
self-test therefore changes a gate whose fault reaches only macro pins,
which the checker refutes directly.

Commands
--------

=================== ==========================================================
Command             Action
=================== ==========================================================
make equiv-lane     Proves ``build/ids_lane/detail_route.v`` against the
                    lane's RTL.
make equiv-top      Proves ``build/ids_top/detail_route.v`` against the top's
                    RTL, the lanes as boxes.
make equiv-selftest Proves a copy of the lane's routed netlist with one gate
                    changed, and passes only on a difference.
=================== ==========================================================

``EQUIV_LANE_NETLIST`` and ``EQUIV_TOP_NETLIST`` point a check at another
netlist of the level, such as ``place.v``. Every file of a run, its log and
its report are kept under ``build/equiv/<level>/``. The tool settings are
described in ``tools/README.rst``.
