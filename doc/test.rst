Test
====

Every flip-flop of Cuneo-IDS is a multiplexed scan flop, except the two
stages of each reset synchronizer (``DFFASRHQN``), which have an
asynchronous clear and no scan twin. The scan flops are ``SDFH`` cells,
which have only an inverted output (QN), so every stage of a chain inverts.
Each level has eight chains of its own. The lanes' chains pass through the
top on ports of their own, so the block has 72 chains in all.

Ports
-----

============== ========== ================================================
Port           Level      Use
============== ========== ================================================
``scan_mode``  both       1 in shift: the clock muxes select the test
                          clock, resets are held released and SRAM writes
                          are blocked.
``scan_en``    both       1 shifts: SE of every scan flop, and the test
                          enable of every clock gate.
``scan_clk``   top        Test clock. It reaches every top domain through
                          the clk_core, clk_fab and pclk muxes, and the
                          lanes through the clk_core trunk.
``clk_core``   lane       Test clock of the lane in shift. The lane's vin
                          mux selects it.
``scan_in``    top 72,    Chain inputs. At the top, bits 8N to 8N+7 go to
               lane 8     lane N and bits 64 to 71 start the top's own
                          chains.
``scan_out``   top 72,    Chain outputs, numbered as ``scan_in``.
               lane 8
============== ========== ================================================

In the RTL the level's own ``scan_out`` bits are tied low. The stitch
replaces the tie with the chain's last flop.

Chains
------

The chains are stitched by ``flow/scan_stitch.tcl`` in the placement stage,
right after the first global placement, so that they follow the placed
flops. The flops have already been swapped for their scan twins after the
floorplan, with SE on ``scan_en`` and SI looped to the flop's own output.
The stitch takes these steps:

- The level's own chains are those whose ``scan_out`` is tied low, directly
  or through one buffer. Each uses the ``scan_in`` of the same index.
- Every scan flop must have SE driven from ``scan_en`` through buffers or an
  even number of inverters, and exactly one clock under the functional
  constraints. Its clock names its domain.
- The chains start and end at the die edge that holds their ports (north in
  the lane, east at the top), so that the port paths stay short also in the
  functional mode. The flops are cut into as many stripes across that edge
  as there are chains, with equal counts, and each chain runs out from the
  edge along one half of its stripe and back along the other. Each half is
  ordered as a serpentine in bands of depth, with a band pitch of
  sqrt(3 A / N) for N flops over an area A, which gives the shortest wire
  for evenly spread flops.
- Within a chain the domains follow one another in the order of their
  clock arrival in shift: vin, pclk, clk_fab, then clk_core. Every change
  of domain therefore launches from an earlier clock into a later one.
- A lockup latch (``DLLx1``, transparent while its clock is low) is placed
  at every change of domain, clocked by the launching flop's own clock net.
  Data launched at a rising edge leave the latch only at the next falling
  edge, which gives the capturing domain half a shift period of hold margin
  against its later clock. The latch adds no cycle, so a chain shifts in as
  many cycles as it has flops.
- A synchronizer's first stage (``meta`` in ``ids_sync``) never ends a
  chain and never drives a lockup latch, since it must feed nothing but its
  second stage and a scan multiplexer. The nearest other flop of its
  domain takes that place. A stripe whose flops of one domain are all first
  stages trades one of them with a neighbouring stripe.
- The chain order is written to ``scan_chains.txt`` beside the stage's
  database, for the shift simulation.

The scan enable net is left as one net; placement repair builds its buffer
tree.

The figures below come from runs ``lane-scan-1`` and ``top-scan-1``: the
placement stage of each level, with the stitch sourced after global
placement, run on copies of the floorplan databases that gave the lane's and
the top's current placements (lane netlist of 100,329 cells).

====== ====== ======= ============= ================ =====================
Level  Chain  Flops   Lockup        Wire between     Domain changes
                      latches       flops (um)
====== ====== ======= ============= ================ =====================
lane   0      3,119   1             4,338            vin to clk_core
lane   1      3,119   0             4,271
lane   2      3,119   1             4,294            vin to clk_core
lane   3      3,119   0             4,195
lane   4      3,119   1             4,347            vin to clk_core
lane   5      3,119   1             4,320            vin to clk_core
lane   6      3,119   0             4,270
lane   7      3,119   1             4,160            vin to clk_core
top    64     927     2             2,145            pclk to clk_fab,
                                                     clk_fab to clk_core
top    65     928     1             2,009            clk_fab to clk_core
top    66     928     1             2,533            clk_fab to clk_core
top    67     928     2             3,640            pclk to clk_fab,
                                                     clk_fab to clk_core
top    68     928     2             4,565            pclk to clk_fab,
                                                     clk_fab to clk_core
top    69     927     1             4,493            pclk to clk_core
top    70     928     1             4,218            pclk to clk_core
top    71     927     1             4,210            pclk to clk_core
====== ====== ======= ============= ================ =====================

The lane has 24,952 scan flops in 8 chains and 5 lockup latches, the top
7,421 scan flops in 8 chains and 11 lockup latches. The longest chain of the
block is a lane chain of 3,119 flops, so a full load at 100 MHz takes
31.2 us. The wire column sums the Manhattan distance between consecutive
flops and leaves out the ports. In the lane one synchronizer first stage
was moved off the end of a domain's run; at the top none had to move.

Timing
------

The shift constraints (``constraints/*_shift.sdc``) already time the scan
ports against the test clock with 5 ns outside at the top and 5.5 ns at the
lane pins, and hold ``scan_mode`` and ``scan_en`` at 1. The lockup latches
need no exception: their paths are ordinary paths of the test clock, timed
with the latch open from the falling edge.

In the functional mode the timer still times every SI pin, because
``scan_en`` held at 0 does not disable the scan flop's SI checks. The chain
paths are therefore timed at clk_core, and a latch's output into the next
domain is a crossing, bounded by the ``set_max_delay`` of that clock pair.
After placement repair in ``lane-scan-1`` and ``top-scan-1`` the worst
setup slacks of these paths were:

========================================= =========== ===========
Path (functional mode, after placement)   Lane (ps)   Top (ps)
========================================= =========== ===========
``scan_in`` of the level's own chains     185.6       77.1
``scan_out`` of the level's own chains    108.5       78.8
lockup latch to the next domain           376.0       208.2
========================================= =========== ===========

The worst setup slack of the lane was -13.9 ps (TNS -373.3 ps) against
-10.8 ps (TNS -37.6 ps) for the same floorplan without the stitch. The
failing ends are functional paths of the memory client and the filters,
not scan paths.

Shift simulation
----------------

``make scan`` shifts a stream through every chain of the stitched netlists,
with the kit's cell models and no timing, in the simulator. The bench
(``tests/scan/``) holds ``scan_mode`` and ``scan_en`` at 1, releases every
reset and runs the test clock at 100 MHz. It drives a different 32-bit LFSR
stream into each ``scan_in`` and, from the cycle after a chain's length on,
compares ``scan_out`` with the bit sent that many cycles before, inverted
when the chain's length is odd. Any difference or unknown value fails the
chain. The chain lengths come from ``scan_chains.txt``, and the table
generator first checks that the chains hold every scan flop of the netlist
exactly once.

=================== ============================================================
Target              Run
=================== ============================================================
``scan-lane``       The lane alone: 8 chains, 129 bits compared per chain.
``scan-top``        The top with the lanes' netlists: 72 chains, from 129 bits
                    on lane chains to 2,321 on top chains.
``scan-lane-cut``   The lane with the SI of the middle flop of chain 3 tied low.
                    The target passes only if the bench fails on exactly that
                    chain.
=================== ============================================================

The chain file and netlist of each level default to the flow's placement
stage and can be pointed at another stage or copy with ``SCAN_LANE_DB`` and
``SCAN_TOP_DB``. Models of the LVT and SLVT cells are made at run time from
the kit's RVT models, under the build folder.

Results of the runs on the placed netlists of ``lane-scan-1`` and
``top-scan-1``:

=================== ============================ ==========
Target              Result                       Run time
=================== ============================ ==========
``scan-lane``       8 passed, 0 failed           3 s
``scan-top``        72 passed, 0 failed          9 s
``scan-lane-cut``   7 passed, 1 failed (chain 3) 4 s
=================== ============================ ==========

In the cut run chain 3 showed 61 of 129 bits wrong. A chain table edited
by hand to make chain 0 one flop longer than in the netlist failed that
chain with 60 of 129 bits wrong, so a chain that is off by one stage is
found as well.

Limits
------

- The simulation has no timing. The lockup latches and the shift hold of
  each crossing are judged by the shift-mode hold check in sign-off, not
  here.
- Only the shift is simulated. Capture cycles, pattern generation and fault
  coverage are not part of the project.
- In ``top-scan-1`` the paths from the top's east ``scan_in`` pins to the
  ``scan_in`` pins of lanes 0 and 1 missed the functional bound of
  673.4 ps by up to 142.6 ps, since lane 0 is about 1.3 mm from the east
  edge. These paths are wired by the RTL, not by the stitch.
- The func-mode hold of ``scan_in`` paths was -5.5 ps at placement in the
  lane, before any hold repair.
