Verification
============

Both levels are verified by self-checking SystemVerilog testbenches written
from the specification and the interface reference. ``ids_lane_tb`` drives
one lane through its own ports and plays the top's side of them.
``ids_top_tb`` drives the die through its AXI, APB and video ports with all
eight lanes in place. Expected values come from the reference model's cases
in ``tests/cases`` and from the memory layout and register map of the
specification. No expected value is taken from the RTL.

Every run is a separate simulation of the same bench, selected by plusargs.
A run prints ``BENCH PASS`` as its last line only when it made at least one
check and every check held. Each failed check prints a line starting with
``BENCH FAIL``. A watchdog ends a run that hangs with ``BENCH FAIL``.

Bench modules
-------------

======================= =========================================================
Module                  Function
======================= =========================================================
``ids_lane_tb``         Lane bench: clocks, resets, csr master, tests.
``ids_top_tb``          Top bench: clocks, resets, APB master, tests, eight
                        video sources.
``ids_tb_case``         Loads a case of ``tests/cases`` (``info.hex``,
                        ``regs.hex``, ``ring.hex`` and ``pP/tile.hex``).
``ids_tb_sdi_source``   Plays the words of a case's ``vin.hex`` on one
                        ``vin_data``, then holds the blanking word 0x10200.
``ids_tb_lane_memory``  The top's side of the lane memory ports, with a memory
                        of 128-bit beats and the protocol checks below.
``ids_tb_axi_memory``   AXI4 slave with random ready, latency and read
                        interleaving between IDs, and the AXI checks below.
======================= =========================================================

Stimulus is applied at the falling edge of its clock, and port outputs are
sampled at the rising edge, so the bench never races the design's flops.

Plusargs
--------

================================ ================================================
Plusarg                          Meaning
================================ ================================================
``+test=NAME``                   Test to run (tables below).
``+case=NAME``                   Case folder in ``tests/cases``.
``+parallel=P``                  Which ``pP`` results to expect (default 4, the
                                 planned PARALLEL_CANDIDATES).
``+period_ns=T``                 clk_core period (default 0.6734).
``+vin_ns=T``                    vin_clk period (default 13.468). In the top
                                 bench odd lanes run 0.1% slower, at 74.176 MHz.
``+fab_ns``, ``+pclk_ns``        clk_fab and pclk periods (top only).
``+seed=N``                      Seed of the bench's random choices.
``+fields=N``                    Top only: play the first N fields of the case
                                 (at least 4), which make N - 3 rebuilds.
``+traffic=HEX``                 Top only: lanes that get video (default 0x81).
``+error_lane=N``                Top only: write responses of ID N are SLVERR.
``+watchdog_us=N``               Simulated time limit.
``+slow_memory``                 Lane only: 30% request ready, 25% write ready,
                                 40% return rate, return beats 6 cycles after
                                 their pull and up to 60 cycles of read
                                 latency.
Memory knobs                     Lane: ``request_ready_pct``,
                                 ``write_ready_pct``, ``return_pct``,
                                 ``return_delay`` (1 to 6), ``read_latency``,
                                 ``issue_delay``, ``done_delay``. Top:
                                 ``ar_ready_pct``, ``aw_ready_pct``,
                                 ``w_ready_pct``, ``axi_read_latency``,
                                 ``axi_write_latency``.
================================ ================================================

Expected values
---------------

A case is run as "Lane test cases" describes under "Running a case": both
lane domains are reset, every record of ``regs.hex`` is written, and
``vin.hex`` is played one word per vin_clk cycle. The bench then checks:

- each captured field against its records in ``ring.hex``, just before the
  field four later overwrites the buffer, and the last four at the end;
- each rebuild's tile against ``pP/tile.hex`` as soon as STATUS counts the
  rebuild complete, before the next rebuild but one can overwrite it;
- STATUS and FIELD_INFO at the end against ``info.hex``.

Beats are compared under their byte strobes. Where a test moves the field
ring or the tiles (every lane of the top bench has its own bases, and the
commit test moves them), the case's addresses are moved by the same offset,
or for a new TILE_STRIDE by the line pitch. Where a test replays a case after
a reset that leaves the sequence number running, the ring buffer of each
field follows from FIELD_INFO read before the replay, and the tile buffer
from STATUS.TILE. Memory is cleared before a replay, and unwritten beats read
as 0xDEAD, so a replay is never checked against data of an earlier pass.

The vectors are not ports, so they are checked only through the tiles. The
cases with extreme vectors (DR-11) and with least SADs on both sides of
POOR_SAD (DR-18) check them that way.

Checks in every run
-------------------

=============================== ================================================
Where                           Check
=============================== ================================================
Lane memory ports               ``mreq`` is held unchanged until accepted. No
                                burst crosses 4 KiB. A read is presented only
                                when the 64-beat return region covers it, and
                                has no strobe. A write is presented only after
                                all its beats and its ``mwr_last``, with a
                                strobe, and no beat of a later burst comes
                                before it is accepted. Bursts have 1 to 16
                                beats. No read overlaps a write that has not
                                had its ``mdone_valid``. Writes stay inside the
                                YC and search planes of the ring and the two
                                tiles, reads inside the four ring buffers.
Lane csr bus                    Every access is answered once, 1 to 4 cycles
                                after it, and ``csr_rvalid`` never comes
                                unasked.
AXI                             ``AxSIZE`` 4, INCR, 1 to 16 beats, 16-byte
                                aligned, no 4 KiB crossing, AxCACHE and AxPROT
                                from AXI_ATTR. AR and AW are held unchanged
                                until accepted. W follows AW order, with a
                                constant lane strobe (0xFFFF, 0x00FF or
                                0xFF00) or zero, and ``axi_wlast`` on exactly
                                the last beat.
Search length                   SEARCH_MAX lies between 17 x 32 + ceil(17 / P)
                                cycles, the least for scoring every candidate,
                                and 560. The run prints it as
                                ``FIGURE search_cycles``.
=============================== ================================================

The lane sees ``mreq_ready`` and ``mwr_ready`` through its input registers,
so it shows an accepted request or beat once more in the cycle after the
transfer. The benches do not count that cycle as a transfer, in line with the
top's arbiter and write bus. The interface reference does not state this
rule yet.

A reset ends when its two-stage synchronizer releases, two edges of the
domain's clock after the port rises. "The first cycle after a reset ends" is
the cycle sampled at the third edge, and the tests that need it drive their
access so that it is sampled there.

Lane runs
---------

The lane bench runs the following, in ``designs/ids_lane.json``.

=========================== ===========================================================
Run                         What it checks, and the finding or case it covers
=========================== ===========================================================
``workload``, smooth        The sustained workload: six fields at the 1080i rates
                            (20 clk_core cycles per vin_clk cycle), three rebuilds,
                            rings, tiles, STATUS and FIELD_INFO, and ``FIGURE
                            search_cycles`` from SEARCH_MAX (DR-1). It gives the
                            activity for power.
``case``, extreme           Vectors at dx = +-64 and dy = +-8 in consecutive blocks
                            (DR-11).
``case``, threshold         Least SADs at POOR_SAD - 1, POOR_SAD and POOR_SAD + 1
                            (DR-18).
``case``, filter            Programmed coefficients, steps, stride and lines past the
                            frame.
``case``, texture           A stream wider and longer than the stored field, starting
                            with a bottom field, under ``+slow_memory``: return beats
                            come 6 cycles after the pull they answer, the longest
                            that ``mret_pull`` allows (DR-2).
``reset_vin``, tie          Writes are stalled so the input FIFO fills, then
                            ``rst_vin_n`` alone in the middle of field 2 (DR-3). The
                            stream resumes in the first vin_clk cycle after the reset
                            ends, at the SAV of the last blanking line, the only TRS
                            with V set before the field, so a lane that misses that
                            word misses the field. The whole case must follow.
``reset_core``, tie         ``rst_core_n`` alone while a rebuild reads and the writer
                            holds beats (DR-3), a csr read in the first cycle after
                            it ends (reset value of CTRL), then the whole case.
``flush``, tie              ``mflush`` for 40 cycles in mid-rebuild, as the top
                            raises it for ``rst_fab_n`` (DR-4): the rebuild must fail
                            and the replayed case must follow exactly.
``commit``, tie             TILE_BASE0, TILE_STRIDE, RING_BASE and TILE_BASE1 are
                            rewritten without a commit around the starts of fields 2
                            and 3. The old set must hold through the whole case
                            (address windows and tiles), with COMMIT_PENDING clear.
                            After a commit, COMMIT_PENDING reads 1 until the next
                            field start, and the replayed case must appear at the
                            new bases and stride (DR-7).
``csr``, tie                Reset values, read back of every kind of register,
                            COMMIT reading 0, read-only and undefined addresses,
                            registers kept over ``rst_vin_n``, ``rst_core_n`` during
                            a read (no late answer, reset values after), SEARCH_MAX
                            cleared by a write after a case.
``reset_min``, tie          From a random start state, both resets together at their
                            minimum length. Then ``rst_vin_n`` at minimum length in
                            every clk_core cycle over three vin_clk cycles (one FIFO
                            word and its synchronizer), ``rst_core_n`` in every second
                            one and both in every third, each in the third active line
                            of a field, and each followed by a field captured whole
                            with the right sequence number. vin_clk runs at four
                            clk_core cycles here so that the sweep stays short. The
                            whole case follows at the nominal vin_clk period.
=========================== ===========================================================

The minimum length of ``rst_core_n`` at the lane is taken as 8 cycles of the
slower of clk_core and vin_clk, since the lane has no pclk or clk_fab.

Top runs
--------

The top bench runs the following, in ``design.json``. To keep the runs short
they play the first four fields of the tie case, which make one rebuild
per lane.

=========================== ===========================================================
Run                         What it checks, and the finding or case it covers
=========================== ===========================================================
``workload``                All eight lanes at the nominal periods, with 30% W ready
                            and up to 400 clk_fab cycles to each write response, so
                            tile writes are slow on every lane while the windows
                            refill (DR-8). Write responses of lane 3 are SLVERR,
                            which must still complete its bursts and set bit 11 of
                            IRQ_STATUS. Rings, tiles, STATUS, FIELD_INFO,
                            IRQ_STATUS, ``apb_irq`` and its clearing, and
                            ``FIGURE search_cycles``, the longest SEARCH_MAX of any
                            lane, read over APB.
``reset_core``              Reads of the rebuild get up to 2 us of latency and W is
                            held, then ``rst_core_n`` alone. An APB access to a lane
                            in reset must end with PSLVERR and data 0 (DR-17). Read
                            data owed from before the reset is returned afterwards
                            as a marked pattern, which must not reach a tile, and the
                            run fails if none was returned. W beats after the reset
                            are checked for WLAST and strobe. The case must follow
                            on both lanes (DR-4).
``reset_fab``               ``rst_fab_n`` alone at 8 clk_fab cycles in mid-rebuild,
                            the AXI memory reset with it. Each lane must show the
                            failed rebuild (the result of ``mflush``), then the
                            replayed case (DR-4).
``registers``               From a random start state: global registers and their
                            resets, PSLVERR for undefined global addresses, lane
                            registers of all eight lanes, ``rst_core_n`` during a
                            lane read and an access as soon as pclk sees the
                            release. Then ``rst_apb_n`` at its minimum length in
                            each pclk cycle of a lane register write, with an APB
                            access in the first pclk cycle after it ends. The
                            written register must hold its old value or the
                            written one, and CTRL, IN_WIDTH, IN_LINES, POOR_SAD and
                            two coefficient registers of both lanes keep theirs
                            (DR-5). Then ``rst_core_n`` at its minimum length in
                            each of 16 clk_core cycles of a lane read crossing, and
                            ``rst_fab_n`` and ``rst_apb_n`` alone at minimum length.
                            Last, all resets together at minimum length, the case on
                            lanes 0 and 7, and ``rst_vin0_n`` alone in field 1 of
                            lane 0 while lane 7 goes on. Lane 0 resumes in the first
                            vin_clk cycle after the reset ends and must make its
                            rebuild, and lane 7 must not notice (DR-3).
=========================== ===========================================================

Minimum reset lengths at the top are those of the interface reference,
taken in the slowest clock involved (8 cycles of vin_clk at 74.176 MHz for
``rst_core_n`` and the vin resets, 8 pclk cycles for ``rst_apb_n``).

Not observed
------------

- The cycles from a top buffer read to the lane's window write (DR-2) are
  inside the design. The lane bench delivers return beats up to six cycles
  after the pull they answer, and the lane must take them. In the top bench
  the lane ports are inside ``dut``, so the six-cycle bound is not checked
  there.
- COMMIT written in the exact cycle of a field start cannot be placed from
  the ports, because the field start is decided behind the input FIFO. The
  commit test covers writes around field starts only.
- The input FIFO's fill level is not visible. The reset tests stall writes
  for two lines before ``rst_vin_n`` so that the FIFO is very likely to hold
  words, but this is not proven.
- ``rst_fab_n`` is not swept over the cycles of a buffer transfer between
  clk_fab and clk_core. It is applied once in mid-rebuild (top
  ``reset_fab``) and once at its minimum length with no traffic (top
  ``registers``). The vin resets are swept over a FIFO transfer only in the
  lane bench.
- ``scan_clk`` is never toggled. Shift mode is verified by the scan shift
  simulation, not by these benches.

Results
-------

The results below are those of the bench check of ``signoff run
signoff/ids_lane.toml --only lock,design,bench`` and ``signoff run
signoff/ids_top.toml --only lock,design,bench``, on the RTL of the same
checkout. Every run that prints it gives ``FIGURE search_cycles 556``. The
lane runs took 22 s of simulation together and the top runs 26 s, of which
the ``registers`` run took none, since it stops at time 0. Run alone and
without the random start it takes about 13 s, so the top runs will total
about 40 s once it passes. Runs that fail do so on a fault of the design,
stay in as listed misses, and stand in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Run
     - Result
     - Symptom
   * - lane ``reset_vin``, ``flush``
     - PASS
     -
   * - lane ``workload``, the four ``case`` runs, ``reset_core``,
       ``commit``, ``csr``
     - FAIL
     - STATUS counts 3 failed fields after six fields where 1 is expected.
       The specification counts a failed field only at the start of field
       s + 2, so field starts 0 and 1 count nothing. Every ring and tile
       matches, and so do all other checks of these runs.
   * - lane ``reset_min``
     - FAIL
     - From the second ``rst_vin_n`` sweep point on, the field cut by the
       reset takes no sequence number (FIELD_INFO unchanged after the cut),
       so the next field gets s + 1 where the specification gives s + 2.
       Every field captured after a reset matches its ring records.
   * - top ``reset_fab``
     - PASS
     -
   * - top ``workload``
     - FAIL
     - The same failed-field count as at the lane. Rings and tiles of all
       eight lanes match.
   * - top ``reset_core``
     - FAIL
     - Lane 0, whose write burst was held at the reset, makes no rebuild
       afterwards (STATUS 0x00040002) although its rings match. Lane 7
       makes its rebuild. 128 beats of owed read data and 11 beats with
       zero strobe were returned or sent after the reset.
   * - top ``registers``
     - FAIL
     - From the random start state, an assertion in the vertical filter
       fires at time 0, before any reset has acted. Without the random
       start the run passes (214 checks).
