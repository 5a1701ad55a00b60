Lane route 18 and top routes 35 and 36: the repaired RTL laid out again
=======================================================================

Commit 1cdf519 mends five faults of the RTL found at the ports: reads of one
rebuild returned to the next, fields paired across a CTRL.ENABLE pause, the
lost-word flag carried into the next field, an APB alias of lanes 0 to 3 at
0x3000 to 0x3FFF, and a W strobe that changed while its beat waited. Both
levels were laid out again from synthesis with the flow of commit c540ad7,
whose stages from the clock tree on now judge setup and hold. Flow figures
are the stages' summaries; sign-off figures are those of the runs named.

Lane
----

``lane-route-18`` took the flow unchanged. Synthesis gave 102,616 cells
(25,194 registers). The routed stage meets setup by 22.1 ps and hold by
0.6 ps, at ``scan_in[1]`` into ``u_input_fifo.u_read_pointer_sync`` in shift
at SS. Sign-off's slack alone on this layout (``lane-slack-18``) read
+25.3 ps and +3.0 ps. The flow was run twice into the same folder, the
second time because a stage of the first had been overwritten by hand, and
the routed DEF, GDS, LEF and slow view came out byte-equal.

====================== ============= =============
Figure                 lane-route-17 lane-route-18
====================== ============= =============
Routed setup (ps)      12.3          22.1
Routed hold (ps)       6.0           0.6
Utilization            63.9%         64.5%
Hold buffers           0.91%         1.18%
SLVT cells             17.61%        18.60%
====================== ============= =============

Top: the clk_fab mux
--------------------

The first top run on the new lane (``top-route-35``) failed its clock-tree
stage on the new hold check: 317 ends, the worst -266.8 ps in shift at SS
and -95.6 ps in func at SS, all at the AXI read-data inputs. Hold repair had
inserted 1,461 cells and stopped, since the ends had no setup slack to
give::

    [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from 1.789 to 0.167.
    [INFO RSZ-9488] 318 endpoints that miss hold take setup slack, which setup repair has to win back.

The clock path showed the cause. The placer had put ``u_fab_clock_mux``
at (898.6, 271.6) um, 230 um east of the clk_fab pin at (793.1, 399.9) and
of the strip tap at (667.6, 261.8) that ``cts.tcl`` wires to its scan_clk
input. Its clk_fab input was unbuffered over that distance, so the and-or
gate took 203 ps at SS, and the tree built from there put the read-data
registers under the north pins at 525.4 ps against 419.0 ps for the
register at which the AXI inputs' external delay is referenced::

    203.3  245.4 ^ u_fab_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
     69.5  521.9 ^ clkbuf_leaf_0__10827_/Y (BUFx12f_ASAP7_75t_SL)
      3.5  525.4 ^ u_axi.r_data[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The placement of that mux was left to the placer in every earlier run, and
it moved here with the small change of the netlist. ``cts.tcl`` now places
it 2 um east of the strip tap and brings clk_fab down from its pin through
a run of trunk repeaters. ``top-route-36`` passes every stage's checks:

=============== ========== ========== ========
Stage           WNS (ps)   Hold (ps)  Overflow
=============== ========== ========== ========
placement       27.0       19.4       ~
clock tree      1.9        6.4        ~
global route    1.3        6.0        0
detailed route  9.5        10.1       0
=============== ========== ========== ========

Sign-off's slack and electrical checks alone on this layout
(``top-slack-36``) passed: setup +13.3 ps, hold +9.6 ps.

The check timed at the top
--------------------------

The top's stages were to name the check timed too. It counts 99 ends of
the top as not timed: the lanes' 64 scan and 16 reset pins, which have no
check in the lane's functional view, the heads of chains 64 to 71 and six
partner-reset synchronizer inputs, reached only from scan and reset inputs
that the SDC bounds with no clock, and five inputs that the design leaves
unused (``apb_paddr[1:0]``, ``axi_rlast``, ``axi_rresp[0]``,
``axi_bresp[0]``). A trial SDC gave those inputs a clock and the lane pins a
bound of their own; 94 ends became timed, at the price of hold false paths
inside one clock on ``scan_in`` and the resets. The five unused ports stayed
untimed under every constraint tried: a false path, disabled timing, no
input delay, and a bound to the port (which made 208 ends untimed). The
stages therefore name setup and hold without timed, and the SDCs are as
they were.

Own checks
----------

``measure-lane`` passes (above). ``measure-top`` fails the hold-buffer
share as before: 7,563 cells, 624.1 um2, 8.24% (limit under 7%; 640 on SRAM
pins, 2,642 at the lane boundary, 677 on scan crossings, 3,618 other).
SLVT cells are 26.17% and utilization 62.1%. ``check-floorplan-top``
passes.

The hold-delay cells
--------------------

``top-route-37`` was the same top built in a scratch folder with RVT
``HB1xp67`` to ``HB4xp67`` as hold repair's delay cells, in place of the
LVT ones that repair does not take. Hold buffers fell to 5.35% (5,209
cells), and sign-off's slack and electrical checks passed on it
(``top-slack-37``: setup +11.9 ps, hold +9.8 ps), where ``top-route-33``
with the same cells had failed slack at 11 ends. Flat timing on its routed
extraction failed setup at SS in func::

    axi_wstrb[9] (output)                 842.4  846.5   -4.1 (VIOLATED)

The path runs from ``u_axi.axi_wvalid`` through its port buffer and an
AND gate to the strobe port, with hold cells for the port's hold in shift
on both sides of the gate (two ``HB`` cells before it, a ``BUFx4`` and two
``HB`` cells after it), 230 ps at SS. Sign-off read the same path with
its output delay referenced to a register 45 ps later and passed it. The
trial was not kept; a strobe driven straight from a register would take the
gate and the hold cells of ``axi_wvalid`` off this path.

Sign-off
--------

================ ======== =================================================
Run              Verdict  Result
================ ======== =================================================
lane-signoff-11  FAIL     27 passed; mutants 25 of 30 (83.3%) and 19 of 20
lane-signoff-12  OPEN     the same, with the mutant miss listed in
                          ``signoff/pending``
top-signoff-10   FAIL     27 passed; drc open on its ``tool:`` row (37
                          M4.S.2, 2,364 M4.W.3); levels failed on
                          ``lane-signoff-11``
top-levels-10    PARTIAL  levels alone, open on ``lane-signoff-12``
================ ======== =================================================

The lane's runs read setup +25.3 ps and hold +3.0 ps, drop 0.478% and
162.8 mW; the top's setup +13.3 ps, hold +9.6 ps, drop 2.21% and mutants
26 of 30 and 17 of 20. The lane's mutant check found one new survivor::

    survivor 5 (all): rtl/lane/ids_lane.sv:248: core_rst_vin_n stuck at 1 in '!core_rst_vin_n', in the logic of u_formatter.partner_clear

The partner clear ends the input formatter's lost-word flag when
``rst_core_n`` clears the FIFO. Since commit 1cdf519 the flag also ends at
each field-start marker, and after ``rst_core_n`` the writer discards every
word until it takes one, so the partner clear changes no port
(``doc/verification.rst``). A test for survivor 27 was tried instead: aborts
aimed with ``rst_vin_n`` at a blocked refill beat, an issued and a held
interpolator read left every port cycle-equal to the RTL's. No test was
found for one more survivor, and the miss is listed.

``make measure-drc-macros`` places all 2,401 drc markers inside kit macro
footprints. Flat timing on the sign-off runs' parasitics, the first run of
``make measure-flat`` so, passes all six sessions: setup +9.2 ps at SS in
func (``axi_wstrb[9]``), hold +4.9 ps at FF inside lanes 6 and 7, clk_core
insertion 631.0 ps at SS. On the flow's extraction the same setup read
+4.1 ps. ``make handoff`` and ``make handoff-reports`` ran on these
layouts, and ``doc/timing.rst`` comes from them.

What stays open
---------------

- The lane's mutant bar, listed in ``signoff/pending``.
- The top's hold-buffer share (8.24%), as on ``top-route-34``.
- The check timed at the top, for the reasons above.
