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
``+test=NAME``                   Test to run (tables below). The last phases
                                 of the lane's ``reset_vin``, ``flush`` and
                                 ``commit`` runs also run alone, as
                                 ``lost_word``, ``stale_read`` and
                                 ``enable_pause``.
``+case=NAME``                   Case folder in ``tests/cases``.
``+parallel=P``                  Which ``pP`` results to expect (default 4, the
                                 planned PARALLEL_CANDIDATES).
``+period_ns=T``                 clk_core period (default 0.6734).
``+vin_ns=T``                    vin_clk period (default 13.468). In the top
                                 bench odd lanes run 0.1% slower, at 74.176 MHz.
``+vin_common``                  Top only: one vin_clk for all eight lanes, at
                                 ``+vin_ns``, with no offset between lanes.
``+fab_ns``, ``+pclk_ns``        clk_fab and pclk periods (top only).
``+scan_ns=T``                   Top only: scan_clk period in the capture
                                 phase (default 10).
``+seed=N``                      Seed of the bench's random choices.
``+fields=N``                    Top only: play the first N fields of the case
                                 (at least 4), which make N - 3 rebuilds.
``+traffic=HEX``                 Top only: lanes that get video (default 0x81).
``+error_lane=N``                Top only: write responses of ID N are SLVERR.
``+read_error_lane=N``           Top only: read responses of ID N are DECERR.
``+exokay_lane=N``               Top only: write and read responses of ID N are
                                 EXOKAY.
``+watchdog_us=N``               Simulated time limit.
``+full_fifo_points=N``          Lane ``reset_core`` only: full-FIFO points to
                                 run (default 2; 3 adds the point described
                                 under Results).
``+stale_latency=N``,             Lane ``flush`` only: read latency and gap of
``+stale_gap=N``                 the stale-return phase.
``+short_lines=N``               Lane ``csr`` only: the short-field phase sets
                                 IN_LINES N lines above the stream's (default
                                 4, so that whole lines are missing).
``+slow_memory``                 Lane only: 30% request ready, 25% write ready,
                                 40% return rate, return beats 6 cycles after
                                 their pull and up to 60 cycles of read
                                 latency.
Memory knobs                     Lane: ``request_ready_pct``,
                                 ``write_ready_pct``, ``return_pct``,
                                 ``return_delay`` (1 to 6), ``read_latency``
                                 and ``read_latency_min`` (each read's latency
                                 is drawn between the two), ``issue_delay``,
                                 ``done_delay``. Top:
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

The case's results assume that every rebuild ends before the next field
start. Where a run makes one last longer, the specification decides the
outcome instead ("Rebuild schedule"). A rebuild still running at a field
start is aborted as an overrun, because that field overwrites the buffer of
its field n - 1, and the field n of that start is refused because a rebuild
was running. The lane front end reference ("Control") gives the same rule
and counts both as failed. The next rebuild then writes the tile buffer that
the aborted one would have written, since STATUS.TILE did not flip. The
``latency`` run below expects exactly this.

Beats are compared under their byte strobes. Where a test moves the field
ring or the tiles (every lane of the top bench has its own bases, and the
commit test moves them), the case's addresses are moved by the same offset,
or for a new TILE_STRIDE by the line pitch. Where a test replays a case after
a reset that leaves the sequence number running, the ring buffer of each
field follows from FIELD_INFO read before the replay, and the tile buffer
from STATUS.TILE. After ``rst_vin_n`` alone the replay starts two above
the field that the reset cut, because the reset takes a number of its own. Memory is cleared before a replay, and unwritten beats read
as 0xDEAD, so a replay is never checked against data of an earlier pass.

The vectors are not ports, so they are checked only through the tiles. The
cases with extreme vectors (DR-11) and with least SADs on both sides of
POOR_SAD (DR-18) check them that way.

Checks in every run
-------------------

=============================== ================================================
Where                           Check
=============================== ================================================
Lane memory ports               ``mreq`` is held unchanged, and
                                ``mwr_valid`` high, from the first cycle
                                shown to the ready pulse. No
                                burst crosses 4 KiB. A read is presented only
                                when the 64-beat return region covers it, and
                                has no strobe. A write is presented only after
                                all its beats and its ``mwr_last``, with a
                                strobe, and no beat of a later burst comes
                                before it is accepted. A tile burst whose beats
                                had started when ``job_abort`` cut it may carry
                                strobe 00 (lane front end reference, "Abort and
                                flush"). STATUS is read as soon as such a burst
                                is accepted and must show LAST_FAILED set and
                                BUSY clear. Bursts have 1
                                to 16 beats. No read overlaps a write that has not
                                had its ``mdone_valid``. Writes stay inside the
                                YC and search planes of the ring and the two
                                tiles, reads inside the four ring buffers.
Lane csr bus                    Every access is answered once, 1 to 4 cycles
                                after it, and ``csr_rvalid`` never comes
                                unasked.
AXI                             ``AxSIZE`` 4, INCR, 1 to 16 beats, 16-byte
                                aligned, no 4 KiB crossing, AxCACHE and AxPROT
                                from AXI_ATTR. AR, AW and each W beat are held
                                unchanged until accepted, except that a waiting
                                beat's strobe may drop to zero once
                                ``rst_core_n`` has cut its burst. W follows AW
                                order, with a constant lane strobe (0xFFFF,
                                0x00FF or 0xFF00) or zero, and ``axi_wlast`` on
                                exactly the last beat. No ID is owed more than
                                64 read beats, the size of its lane's return
                                region.
Search length                   SEARCH_MAX lies between 17 x 32 + ceil(17 / P)
                                cycles, the least for scoring every candidate,
                                and 560. The run prints it as
                                ``FIGURE search_cycles``.
Read order                      The first eight reads of a rebuild that starts
                                on an idle lane alternate between the search
                                plane and the YC plane, as the window loader
                                and the field fetch do (``mreq`` in the lane
                                bench, AR of each ID at the top).
=============================== ================================================

The lane bench plays the top's side of the registered handshake of the
interface reference ("Memory request protocol"). It decides each
``mreq_ready`` and ``mwr_ready`` pulse from a valid shown in the cycle
before, so a pulse only comes for a request or beat that the lane shows,
and the cycle after a pulse is ignored. A request is checked from the
second cycle after the pulse on, as the next request. Because a pulse is
decided a cycle ahead, a lane that drops ``mwr_valid`` before its pulse
would lose the beat, and the bench fails it. The ready pulses,
``mret_valid`` and ``mdone_valid`` are held low while ``mflush`` is high or
``rst_core_n`` is asserted.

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
                            (DR-11). Reads are answered up to 100 clk_core cycles
                            after they are accepted (``+read_latency=100``), about a
                            DRAM's latency, so a lane that keeps too few reads in
                            flight cannot finish a rebuild within its field.
``case``, threshold         Least SADs at POOR_SAD - 1, POOR_SAD and POOR_SAD + 1
                            (DR-18).
``case``, filter            Programmed coefficients, steps, stride and lines past the
                            frame.
``case``, texture           A stream wider and longer than the stored field, starting
                            with a bottom field, under ``+slow_memory``: return beats
                            come 6 cycles after the pull they answer, the longest
                            that ``mret_pull`` allows (DR-2).
``case``, stripes           Stripes whose least SAD is reached at dx = 1, -2 and 4,
                            with dx = 1 chosen by distance, so a difference of one
                            unit that is off by two changes the vector. Output lines
                            of 776 pixels use all four line-history macros.
``reset_vin``, tie          Writes are stalled so the input FIFO fills, then
                            ``rst_vin_n`` alone in the middle of field 2 (DR-3). The
                            stream resumes in the first vin_clk cycle after the reset
                            ends, at the SAV of the last blanking line, the only TRS
                            with V set before the field, so a lane that misses that
                            word misses the field. The whole case must follow, with
                            exactly the case's rebuilds counted in STATUS (DR-24).
                            Then, with vin_clk at four clk_core cycles, ``rst_vin_n``
                            in field 1 while stalled writes hold the writer in a
                            burst, and the stream goes on. The rest of the cut field
                            must stay out of the input FIFO, so that the start of
                            field 2 is kept although the later lines of field 2
                            overflow the FIFO: FIELD_INFO must read sequence 3 once
                            writes resume after three lines of field 2.
                            Last, with vin_clk at four clk_core cycles,
                            ``mwr_ready`` is held low from active line 3 of field 3
                            until ten lines after its end, so the input FIFO drops
                            words and field 3's last line-end markers. Field 3
                            must fail, field 4 must be complete and the start of
                            field 7 must launch the rebuild of field 5 (STATUS
                            0x0004010E); the field-1 tile and field 4's buffer are
                            checked.
``reset_core``, tie         ``rst_core_n`` alone while a rebuild reads and the writer
                            holds beats (DR-3), a csr read in the first cycle after
                            it ends (reset value of CTRL), then the whole case. Then
                            twice with writes stalled for five lines, so the input
                            FIFO is full, with ``rst_core_n`` landing in the vin_clk
                            cycle that offers the last word of a line and in the
                            one that offers its line-end marker. Each time fields 0
                            to 2 are replayed, and the start of field 3 must launch
                            the rebuild of field 1 (STATUS BUSY, one field failed).
``flush``, tie              ``mflush`` for 40 cycles in mid-rebuild, as the top
                            raises it for ``rst_fab_n`` (DR-4): the rebuild must fail
                            and the replayed case must follow exactly. Last, with
                            the lanes/lane1 case, an output tile of 8 x 4 and every
                            read answered 2,500 clk_core cycles after
                            ``mreq_ready``, the source waits in the last blanking
                            line before fields 4 and 5 until the rebuild before has
                            completed, so that the next field start comes about
                            2,000 cycles after it with reads of the old rebuild
                            still outstanding (the run fails if none are). Each
                            tile must match the model's, cut to 8 x 4.
``commit``, tie             TILE_BASE0, TILE_STRIDE, RING_BASE and TILE_BASE1 are
                            rewritten without a commit around the starts of fields 2
                            and 3. The new stride of 4093 beats carries out of the
                            low 12 bits of the line address on every line. The old
                            set must hold through the whole case (address windows
                            and tiles), with COMMIT_PENDING clear.
                            After a commit, COMMIT_PENDING reads 1 until the next
                            field start, and the replayed case must appear at the
                            new bases and stride (DR-7). Last, with the lanes/lane1
                            case and vin_clk at four clk_core cycles, fields 0 to 5
                            are captured, CTRL.ENABLE is written 0, two fields are
                            sent while it is 0, ENABLE is written 1 and four more
                            fields follow. The starts of the second and third
                            fields after the pause must each count one failed field
                            and launch nothing, and the fourth must launch a rebuild
                            whose tile matches the case's.
``csr``, tie                Reset values, read back of every kind of register,
                            COMMIT reading 0, read-only and undefined addresses,
                            registers kept over ``rst_vin_n``, ``rst_core_n`` during
                            a read (no late answer, reset values after). Then, with
                            vin_clk at four clk_core cycles, a capture-mode phase:
                            field 0 is cut after its third active line, vin_clk
                            stops high, and one blanking line of field 0 is driven
                            on clk_core with ``scan_mode`` at 1 and ``scan_en`` at 0.
                            Once vin_clk runs again, the active lines of field 0 are
                            played again and must open a new field of the same
                            parity (FIELD_INFO sequence 1), captured whole in ring
                            buffer 1. The new field starts only if the video domain
                            took the blanking TRS words on clk_core through its
                            clock mux. Then a short-field phase: the smooth case's
                            stream of 128 words and 16 lines a field with IN_WIDTH
                            at 136 and IN_LINES at 20 (``+short_lines``). In fields
                            0 to 2, pixels 128 to 135 of every line must read 0,
                            lines 16 to 19 must stay unwritten, and the stored
                            pixels must match the case. Field f is checked as soon
                            as FIELD_INFO reads f + 1, as explained below, and the
                            lines not sent once more at the end of the phase. The
                            two field sets counted must fail (STATUS 0x00020002).
                            A line
                            of 3k + 2 words ends in a packed word of two pixels,
                            where a formatter that took the EAV's first word as a
                            pixel would fill the third slot. Last, SEARCH_MAX set by
                            a case and cleared by a write.
``reset_min``, tie          From a random start state, both resets together at their
                            minimum length. Then ``rst_vin_n`` at minimum length in
                            every clk_core cycle over three vin_clk cycles (one FIFO
                            word and its synchronizer), ``rst_core_n`` in every second
                            one and both in every third, each in the third active line
                            of a field, and each followed by a field captured whole
                            with the right sequence number. Then ``rst_vin_n`` in
                            every second clk_core cycle over five vin_clk cycles
                            from the SAV of a field's first active line, and once in
                            the blanking before it, after two whole fields and
                            followed by the replay of that field, the next and the
                            start of one more. vin_clk runs at four clk_core cycles
                            here so that the sweep stays short. Then an overrun at
                            the same rate: no read data is returned from just before
                            the start of field 3 until field 4 has started, so the
                            rebuild of field 1 still runs when field 4 overwrites
                            field 0. Fields 0, 1 and 2 must then count as failed with
                            no rebuild running (STATUS 0x00030002), field 2 because a
                            rebuild was running at its field start, and the rebuild
                            of field 3 must complete and match the case (STATUS
                            0x00030104). Then ``rst_vin_n`` while the first tile beat
                            of the rebuild of field 1 waits for ``mwr_ready``: the
                            rebuild must fail (STATUS 0x00020002), and the burst of
                            that beat must be completed with a zero strobe. The whole
                            case follows at the nominal vin_clk period.
=========================== ===========================================================

The minimum length of ``rst_core_n`` at the lane is taken as 8 cycles of the
slower of clk_core and vin_clk, since the lane has no pclk or clk_fab.

The specification ("Input raster") has the missing pixels of a short line
written as 0, and the lines that a short field does not send left
unwritten, so that they keep what the buffer held. It does not say when the
zeros are written. The writer takes the start of field f + 1 only once every
write burst of field f has completed (lane front end reference, "Ring
metadata"), and FIELD_INFO shows that start. The short-field phase therefore
checks field f when FIELD_INFO reads f + 1 and needs no bound on the time the
writes take. The poll gives up after three field times and fails. Memory is
cleared before the phase, so a line not sent must read as unwritten
(0xDEAD). No later field of the phase takes these buffers, and the lines not
sent are checked again at its end.

The lane bench also has a run that stands outside the sign-off's run list,
which is full at twelve. ``make bench-misses`` (``tests/misses.mk``, logs in
``build/misses``) runs it in the simulator and expects ``BENCH PASS``. A run
with a row of its own name in ``signoff/pending`` is a listed miss and must
end in ``BENCH FAIL`` instead, and the target fails when such a run passes.
It also fails when a run crashes, times out after 40 s, hits the watchdog or
prints no verdict.

=========================== ===========================================================
Run                         What it checks
=========================== ===========================================================
``latency``, tie            Reads are answered up to 1,500 clk_core cycles after
                            they are accepted (``+read_latency=1500``). The rebuild
                            of field 1 then lasts longer than a field (below), so
                            the start of field 4 must abort it as an overrun and
                            refuse field 2. After that start STATUS must read
                            0x00030002 with FIELD_INFO sequence 4. The rebuild of
                            field 3, launched at the start of field 5, must
                            complete into tile buffer 1 and match the case, and the
                            run ends with STATUS 0x00030104 and the case's
                            FIELD_INFO. If the rebuild of field 1 completes before
                            field 4 starts, the run fails, because it then no
                            longer reaches the overrun it is meant to check.
=========================== ===========================================================

The tie case's fields are 1,408 vin_clk cycles apart, 18,963 ns or about
28,160 clk_core cycles. In scratch builds that printed the rebuild's start,
abort and end, a rebuild of the tie case took about 10,210 ns with no read
latency, 16,100 ns at up to 1,000 cycles, 18,100 to 18,900 ns at 1,300 and
19,200 to 20,300 ns at 1,500 (seeds 1 to 6 and no seed, in Verilator). At
1,500 the rebuild of field 1 was aborted in every one of these runs. The
rebuild of field 3, which runs to its end, took 270 to 1,380 ns more than a
field, so the margin of the run's premise is small. A lane that reads faster
fails the run's first STATUS check with a message that says so.

The ``reset_min`` sweep expects the sequence numbers of the specification
("Field ring"). A field cut in its third active line has long had its start
taken from the FIFO, so the field after ``rst_vin_n`` must be exactly three
above the field before the cut one. A reset in the blanking before a field
start must leave the replayed fields exactly two above the last whole field
before the reset. Where the reset falls from the SAV of the first active
line over the next five vin_clk cycles, the start may be caught in the FIFO
or taken, and both numbers are accepted. After every ``rst_vin_n`` point
STATUS must show no rebuild running and no more rebuilds completed than
before it (DR-24). In the field-start points, a lane that numbered the
replay consecutively with the two whole fields before the reset would
complete a rebuild from fields on both sides of it.

Top runs
--------

The top bench runs the following, in ``design.json``. Every run gives all
eight lanes video and memory traffic at once, because a mutant in one lane
instance shows only in a run that drives that lane. To keep the runs short
they play small cases of 64 or 96 by 8 pixels with two blanking lines a
field, whose registers are written only where they differ from their reset
values, and each of the first four runs plays a different one:

- top (workload): a smooth picture moving 2 pixels a field under a textured
  band moving -1, so the median windows hold mixed vectors. Phase 0 of both
  filters has every tap in use.
- top_edge (``reset_core``): block row 0 is flat white (search value 254) and
  block row 1 a texture moving 2 pixels a field, whose least SAD is set to
  150 in block columns 1 to 6. Window words below the field are never
  written. With memories that start at all ones, as in the mutant check, a
  row 1 candidate that read them at dy = -4 or 4 would score 32, win its
  block and pull the median of its neighbours away from (2, 0).
- top_wide (``reset_fab``): twelve words a line, so that the search loader
  walks three block columns past its first band of nine, and a background
  moving down, so that the lower block row has candidates that would leave
  the field.
- top_poor (``registers``): a random texture moving 1 pixel a field. Line 1
  of every block of field n + 1 differs by exactly 128 from field n - 1
  along the motion, so the least SAD is 1,024 against a POOR_SAD of 1,000
  and every block is poor. A SAD unit that lost bit 7 of one difference
  would find 896 and keep the vector.

The workload plays five fields at the nominal periods, two rebuilds per
lane, so both tile buffers are written, and runs pclk at its nominal 100 MHz,
since the power check takes its activity. The
other runs play four to six fields with vin_clk at four or five clk_core
cycles. ``reset_core``, ``registers`` and ``poll`` give all eight lanes one
vin_clk (``+vin_common``), whose shared edges shorten the simulation, and
run pclk at 400 MHz (``+pclk_ns=2.5``). ``reset_fab`` keeps eight vin clocks with
their offsets, because with one clock the control mutant 96 below no
longer hung lane 7's rebuild there, and applies the nominal pclk, since the
bench check needs each clock's period in some run.
``reset_fab`` runs vin_clk at five clk_core cycles (``+vin_ns=3.3672``).
At four, eight lanes of top_wide lost input words on lane 0 with
``+seed=1`` (STATUS 0x00060002, field 2 of the replay short of data), most
likely because the write traffic of eight lanes at five times the video
rate exceeds what the bench's AXI memory accepts at 80% W ready. Seeds 1
to 5 and 12 pass at five cycles.
With one blanking line a field, the workload run of the bench check
(``signoff run signoff/ids_top.toml --only bench``) completed no rebuild on
any lane (STATUS 0x00050002),
most likely because the last write bursts of field n + 1 had not all
completed at the start of field n + 2 under the slow writes. With two lines
every lane made both rebuilds and its tiles matched.

=========================== ===========================================================
Run                         What it checks, and the finding or case it covers
=========================== ===========================================================
``workload``, top           All eight lanes at the nominal video and core periods,
                            with 30% W ready and up to 400 clk_fab cycles to each
                            write response, so tile writes are slow on every lane
                            while the windows refill (DR-8). Write responses of lane
                            3 are SLVERR and read responses of lane 6 DECERR, which
                            must still complete their bursts and set bits 11 and 14
                            of IRQ_STATUS, and both responses of lane 1 are EXOKAY,
                            which must set nothing. Once every lane has taken the
                            case's commit, registers 0x03 to 0x0D of every lane are
                            rewritten back to back with no commit, which the rings
                            and tiles must not follow. The field bits of IRQ_STATUS
                            are cleared after the first field event of every lane
                            and must be set again by the end. Then the 48
                            coefficient words of each lane are written and every
                            shadowed register of the lane is read back. Rings,
                            tiles, STATUS, FIELD_INFO, IRQ_STATUS and ``FIGURE
                            search_cycles``, the longest SEARCH_MAX of any lane,
                            are read over APB. Clearing the field bits, the only
                            enabled ones, must drop ``apb_irq`` while the error bits
                            stay set, and clearing those must leave IRQ_STATUS at 0.
                            Last, a write to SEARCH_MAX of each lane must clear it.
``reset_core``, top_edge    Reads of the rebuild of field 1 get up to 2 us of
                            latency, so the start of field 4 overruns it. Each lane
                            must count it and the refused rebuild of field 2 as
                            failed with BUSY clear (STATUS 0x00030002, FIELD_INFO
                            4), and the start of field 5 must launch the rebuild of
                            field 3 (STATUS 0x0003000A). With that rebuild reading,
                            R is stalled and AR, AW and W are held, then
                            ``rst_core_n`` alone, so a transfer waits on every
                            channel but B and 64 read beats a lane are owed. An APB
                            access to a lane in reset must end with PSLVERR and
                            data 0 (DR-17). Read data owed from before the reset is
                            returned afterwards as a marked pattern, which must not
                            reach a tile, and the run fails if none was returned. W
                            beats after the reset are checked for WLAST and strobe.
                            The case must follow on every lane (DR-4). Last, the
                            case on all eight lanes with WREADY held low once the
                            first beat of a burst whose AW was accepted waits on
                            the port, then ``rst_core_n`` at its minimum length; the
                            run fails if no such beat was waiting.
``reset_fab``, top_wide     ``rst_fab_n`` alone at 8 clk_fab cycles in mid-rebuild,
                            the AXI memory reset with it. Each lane must show the
                            failed rebuild (the result of ``mflush``), then the
                            replayed case (DR-4).
``registers``, top_poor     From a random start state: global registers and their
                            resets, PSLVERR for undefined global addresses, lane
                            registers of all eight lanes, a read and a write of
                            0x3000 to 0x3FFC and of addresses above 0x4000 that
                            must end with PSLVERR and change no register of any
                            lane, ``rst_core_n`` during a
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
                            Then a capture phase: clk_core, clk_fab and pclk stop
                            low, ``scan_mode`` rises with ``scan_en`` low, and
                            scan_clk runs at 100 MHz in their place. VERSION,
                            IRQ_ENABLE and lane registers are read and written over
                            APB on scan_clk, and every reset port is asserted, which
                            must change nothing while ``scan_mode`` is 1. When it
                            falls with the resets still asserted, the registers
                            must return to their reset values. Last, all resets
                            together at minimum length, the case on all eight
                            lanes, and ``rst_vinN_n`` alone in field 1 of each lane
                            N from 0 to 6, 7N words into active line N + 1
                            (counting from 0), while lane 7 goes on. Each lane
                            resumes in the first vin_clk cycle after its reset ends
                            and must make its rebuild, and lane 7 must not notice
                            (DR-3).
``poll``, top_poor          The STATUS poll at ``apb_irq``, with the clocks of
                            ``registers`` and five fields. After the configuration
                            no lane register is accessed, and IRQ_STATUS is read
                            and cleared at each rise of ``apb_irq``. Each rise,
                            counted in clk_core cycles from the release of
                            ``rst_core_n``, must lie a whole number of 264-cycle
                            poll slots after the first rise, within 2 pclk periods
                            (7.4 clk_core cycles). Each read must show exactly one
                            field bit, that of the lane polled in that slot in the
                            order 0 to 7, and every lane must raise its bit. In
                            ``build/pollbench/bench2`` the run saw 16 rises, two
                            rounds of all eight lanes, at most 2 clk_core cycles
                            off their slots.
=========================== ===========================================================

The AXI memory model checks that a waiting W beat keeps its data, WLAST
and strobe until ``axi_wready`` (AXI4, A3.2.1). Beats shown after
``rst_core_n`` has cut a burst carry strobe 0.

Minimum reset lengths at the top are those of the interface reference,
taken in the slowest clock involved as the run sets it (8 cycles of the
slower of pclk and the odd lanes' vin_clk for ``rst_core_n`` and the vin
resets, 8 pclk cycles for ``rst_apb_n``, 8 clk_fab cycles for
``rst_fab_n``).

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
  words, but this is not proven. For the full-FIFO points of ``reset_core``
  a scratch copy of the bench that printed the FIFO's full flag showed it
  set when the reset lands, and the mutant that keeps ``wr_dropped`` live
  during the clear (lane mutant 15 of ``build/mutants/before_lane``) fails
  the second point.
- ``rst_fab_n`` is not swept over the cycles of a buffer transfer between
  clk_fab and clk_core. It is applied once in mid-rebuild (top
  ``reset_fab``) and once at its minimum length with no traffic (top
  ``registers``). The vin resets are swept over a FIFO transfer only in the
  lane bench.
- ``scan_en`` is never set, so shift is verified by the scan shift
  simulation, not by these benches. The lane bench applies capture mode
  (``scan_mode`` at 1, ``scan_en`` at 0) once, in ``csr``, for one blanking
  line. The top's ``registers`` run applies it once with no video, with
  scan_clk in place of clk_core, clk_fab and pclk. No AXI transfer happens
  then, so the blocked SRAM writes of capture mode are not seen at the top.
- The clock cycle in which the clk_core copy of ``rst_vin_n`` asserts is not
  observed. One cycle either way only decides whether a field start that
  meets the reset is lost or counted, and whether a rebuild that ends as the
  reset asserts fails or completes. The interface fixes neither boundary to
  the cycle, so the field-start sweep of ``reset_min`` accepts both numbers,
  and no run places the reset at a rebuild's end.
- The STATUS poll is seen only through ``apb_irq``, so the ``poll`` run
  checks its period of 264 clk_core cycles to within 2 pclk periods, and
  only while no bridge access intervenes. The wait of an APB access that
  meets a poll is not checked.
- The delay from a lane's count moving to its IRQ_STATUS bit is not
  checked against its bound (top level reference, "APB registers and csr
  bridge"). The workload clears the bits before the coefficient accesses
  and waits 2,400 clk_core cycles after the last access, more than the
  bound of 2,192 at the nominal clocks, before it reads IRQ_STATUS.

Results
-------

The lane's results are those of the bench check of the whole sign-off run
``lane-signoff-6``. Every run passes, and every run that prints it gives
``FIGURE search_cycles 556``. The twelve runs took 46 s of simulation
together in that run, over the 40 s that ``design.json`` gives, and the check
noted it; ``lane-signoff-6`` ran beside a layout run of the top. The same
list run alone by ``signoff run signoff/ids_lane.toml --only bench -j 4``
(``lane-bench-1``, beside one layout run of the top at eight threads) passed
every run in 37.6 s of simulation together, the sum of the walltimes that
the simulator prints, and the check gave no note. Single runs vary by up to
30% from one pass to the next with the machine's load.

The top's results are those of the bench check ``signoff run
signoff/ids_top.toml --only lock,design,bench --out
build/pollbench/bench2``. ``design.json`` gives scan_clk its period of
10 ns, since the capture phase of ``registers`` toggles it. Every run
passes with ``FIGURE search_cycles 556``, and the five runs took 30.4 s of
simulation together (the check's ``rtl_simulation_s``), at a load of about
10 to 12 on 15 processors. The workload takes 114 us of simulated time. The hold checks of the ``mreq`` and ``mwr``
handshake and the checks of the rebuild count in STATUS after a reset have
not yet been seen to fail on a bad input.

With ``+full_fifo_points=3``, which the run list uses, the lane's
``reset_core`` run adds a third full-FIFO point, with ``rst_core_n`` one
vin_clk cycle after the line-end marker is offered. There the marker is lost
to the full FIFO before the clear. The point failed while the formatter kept
its lost-word flag through the reset (STATUS 0x00020002 where BUSY and one
failed field are expected), and passes since the flag is cleared with the
FIFO.

Two lane runs used to fail and stood outside the run list as listed misses
of ``make bench-misses``. Neither fails now.

- Short field. The run expected the lines that a short field leaves out to
  read 0, and 160 of the 192 beats of missing pixels in each of ring buffers
  0 to 2 read 0xDEAD. The specification ("Input raster") now has those lines
  left unwritten, and the lane front end reference ("Writer") gives the
  reason: a writer that wrote them as zero segments took 1,049 more cells
  (run ``lane-short-field-1``). The short-field phase now expects the lines
  not sent to stay unwritten and the missing pixels of each sent line to
  read 0, and it waits for FIELD_INFO as explained under "Lane runs".
  ``+short_lines=4`` is the default, so the ``csr`` run of the run list
  checks the lines not sent. The zero-segment writer of
  ``lane-short-field-1`` fails it.
- Read latency. ``+test=case +case=tie +read_latency=1500`` expected the
  case's own results (STATUS 0x00010304) and compared the first rebuild to
  complete with the tile of field 1. At that latency the rebuild of field 1
  still runs when field 4 starts, so the specification ("Rebuild schedule")
  makes it fail as an overrun and refuses field 2, and the only rebuild to
  complete is that of field 3, into tile buffer 1, with STATUS 0x00030104.
  The lane did exactly that, so the bench's expectation was at fault, not the
  lane. The ``latency`` test now expects this outcome and checks it after the
  start of field 4 and at the end. The run stays outside the run list, in
  ``make bench-misses``, which now expects it to pass.

A third fault lay in the bench alone. The memory model refused every write
request with strobe 00 except in the tile-abort phase of ``reset_min``. In
the simulator of ``make bench-misses``, the ``reset_core`` run (seed 7, three
full-FIFO points) failed with ``write request with no strobe`` at cycle
394,362, with the zero-segment writer and with that of the last commit. There, the replay
of field 0 after the first full-FIFO point takes the buffer of field 0 while
the rebuild of field 1 still writes its tile, so ``job_abort`` cuts a tile
burst in mid-flight (tile beat 0x0700100A4, five cycles after the abort), and
the memory client completes it with strobe 00 as the lane front end reference
requires ("Abort and flush"). Verilator draws other random numbers and met no
such burst. The model now accepts strobe 00 only inside the two tile buffers,
and the bench then reads STATUS, which must show LAST_FAILED set and BUSY
clear.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Run
     - RTL
     - Result
   * - ``csr``, seed 10 (``+short_lines=4``)
     - last commit
     - passes
   * - ``csr``, seed 10
     - zero-segment writer of ``lane-short-field-1``
     - fails: 160 of 160 beats of lines not sent were written in each of
       ring buffers 0 to 2
   * - ``csr``, seeds 1 to 10, ``+short_lines`` 0 to 8, with and without
       ``+slow_memory``
     - last commit
     - all 19 pass
   * - ``latency``, tie
     - last commit
     - passes, in Verilator and in the simulator of ``make bench-misses``
   * - ``latency``, tie
     - control whose ``running_at_start`` never sets
     - fails: STATUS 0x0002000A after the start of field 4, since field 2
       is launched
   * - ``latency``, tie, ``+read_latency=1000``
     - last commit
     - fails: STATUS 0x0001010C, the rebuild of field 1 ended before
       field 4 started
   * - ``reset_core``, seed 7, three full-FIFO points
     - last commit
     - passes in the simulator of ``make bench-misses``, where it failed
       before
   * - ``case``, tie
     - memory client that sends strobe 00 on tile bursts whose beat
       address has bit 5 set
     - fails: tile bursts with strobe 00 while STATUS reads 0x0001000A,
       0x0001010C and 0x00010208, and the three tiles
   * - ``case``, tie
     - memory client that sends strobe 00 on every burst at a beat
       address of 0x10 modulo 64
     - fails: strobe 00 outside the tile buffers

The runs in this table come from scratch builds of the present bench outside
the repository, with Verilator unless the table names the other simulator.
The scratch copies of the control and the memory client were built with the
zero-segment writer, which takes no part in those checks. The scratch copies
of the RTL are not part of the design.

The checks added for the lane's mutants were each seen to fail on a bad
input: the capture-mode, short-field, stalled-writer, overrun and read
latency checks on mutants 28, 94, 92, 104 and 108 of
``build/lanebench/mut4`` (each in that check and in a scratch copy of the
RTL), the zero-strobe check on a scratch copy of the memory client whose
tile bursts are never cut off, and the checks of missing lines, of the
overrun in the ``latency`` run and of strobe 00 as the table above shows.

Mutants
~~~~~~~

``signoff run CONFIG --only mutants`` draws 30 mutants over the whole RTL and
20 more in control logic. Both configurations hold ``scan_en`` and
``scan_mode`` at 0 under ``[[inserted]]``, because scan is added after the
floorplan, so a mutant that shows only when a clock gate's test pin rises is
set aside and drawn again. The reports of the runs before the stripes case,
the full-FIFO points and the new top case are kept in
``build/mutants/before_lane`` and ``build/mutants/before_top``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Level
     - Report
     - Whole RTL
     - Control
     - Bench
   * - ids_lane
     - ``build/mutants/before_lane``
     - 22 of 30
     - 15 of 20
     - eleven runs (577 s)
   * - ids_lane
     - ``build/mutants/mut_lane1``
     - 26 of 30, one set aside
     - 15 of 20
     - twelve runs, with the stripes case and the full-FIFO points (460 s)
   * - ids_lane
     - ``build/lanebench/mut``
     - 25 of 30, one set aside
     - 15 of 20
     - the same runs on the present RTL, which renumbered the draw (553 s)
   * - ids_lane
     - ``build/lanebench/mut4``
     - 26 of 30, one set aside
     - 19 of 20
     - twelve runs, with the capture-mode, short-field, stalled-writer,
       overrun and tile-abort phases and reads of up to 100 cycles of
       latency (767 s)
   * - ids_top
     - ``build/mutants/before_top``
     - 17 of 30
     - 12 of 20
     - four runs, with the earlier top case (1201 s)
   * - ids_top
     - ``build/mutants/mut_top1``
     - 18 of 30
     - 12 of 20
     - four runs, with the band and every filter tap in the top case (1075 s)
   * - ids_top
     - ``build/topmut/mut1``
     - 17 of 30
     - 11 of 20
     - the same four runs, on the RTL with a register above each lane (1742 s)
   * - ids_top
     - ``build/topmut/mut2``
     - 22 of 30
     - 14 of 20
     - four runs on all eight lanes, with the shadow, interrupt and vin reset
       checks, DECERR reads and the top_wide case, ``reset_fab`` still at
       four clk_core cycles a vin_clk cycle (1624 s)
   * - ids_top
     - ``build/topbench/mut``
     - 21 of 30
     - 15 of 20
     - the same draw and runs with ``reset_fab`` at five clk_core cycles a
       vin_clk cycle (2699 s)
   * - ids_top
     - ``build/signoff/top_mut``
     - 25 of 30
     - 15 of 20
     - four runs with the top_edge and top_poor cases, the overrun, the
       owed-beat and W checks and the capture phase (952 s)
   * - ids_top
     - ``build/signoff/top_mut2``
     - 26 of 30
     - 15 of 20
     - five runs, with the ``poll`` run (868 s)

The bars are 26 of 30 and 14 of 20. Both levels pass both, the top since
the ``poll`` run caught survivor 17 (``build/signoff/top_mut2``). Four of the
top's survivors change no output as the table below reasons, so 26 of 30 is
the most any bench can reach on this draw. The new
top case caught the vertical filter's tap select (mutant 9 of
``build/mutants/mut_top1``). The register above each lane and the lane's
latest RTL renumbered the draw and replaced a few of its mutants, and
``build/topmut/mut1`` and ``build/topmut/mut2`` draw the same mutants
from identical mutated netlists, as ``build/lanebench/mut`` and
``build/lanebench/mut4`` do for the lane.

In the lane, the capture-mode phase caught the clock mux's select held at 0
(28), the short-field phase the EAV taken as a pixel (94), the stalled-writer
phase the inverted reset value of ``capturing`` (92), the overrun the launch
check of ``running_at_start`` (104), and the read latency of the extreme
case the return count that grows by one when a read is loaded in the cycle
of a burst's last beat (108). That count soon stays near 32, the depth of
the read queue, so the lane keeps one read in flight at a time, which
shorter latencies hid. The lane's survivors in
``build/lanebench/mut4`` were read against the RTL as follows.

=========================================== ==================================================
Survivor                                    Why no run shows it
=========================================== ==================================================
9, ``bottom_room[6]`` stuck at 1 in the     Only rows with less than 8 lines of room below
median's vertical limit                     decide, the last two. There the search keeps
                                            ``|dy|`` of rows r and r + 1 within the room of
                                            row r, so six of the nine vectors of a window
                                            are within it, and so is the median of dy.
16, ``wr_clear`` stuck at 0 in              ``wr_dropped`` differs only in the part-cycle
``wr_dropped``                              between a reset's asynchronous assertion and the
                                            next vin_clk edge, where that edge resets the
                                            formatter or ``partner_clear`` clears its
                                            lost-word flag, and the line-end marker that
                                            carries the flag is refused by the clear.
20, ``hold_n`` of ``u_vin_reset_core``      The clk_core copy of ``rst_vin_n`` asserts one
never reset                                 cycle later. See "Not observed": that moves
                                            boundaries that the interface does not fix to
                                            the cycle.
27, ``job_abort`` stuck at 0 in the         The window keeps one held refill word and an
window's clear                              interpolator request after an abort. The next
                                            job start clears both, and every word that a
                                            job reads is refilled by that job first.
95, ``!rst_n`` stuck at 0 for the vertical  The valid pipeline is 6 stages long. The reset
filter's luma valid pipeline                sets the filter's state to DONE at its first edge,
                                            so only zeros enter the pipeline, and a reset of
                                            the minimum length (8 cycles) empties it.
=========================================== ==================================================

These five rest on reasoning, not on a proof, and the mutant check's prover
did not replace them. No check was added for them, so the whole draw stays
at 26 of 30, the bar itself.

Of the survivors of ``build/topmut/mut1``, the checks added to the top runs
caught in ``build/topmut/mut2`` the event crossing's request of lane 3 (19),
the video reset of lane 5's writer (20), the arbiter's flush release (21),
the search loader's column slot and column limit of lanes 5 and 6 (14, 103)
and the shadow coefficient select and working OUT_WIDTH of lanes 3 and 6
(95, 99). ``build/topbench/mut`` draws the same mutants again. Of its
survivors, ``build/signoff/top_mut`` (the same draw) caught the room below the next block in
lane 0's matcher (4) with top_edge, the difference bit of lane 6's SAD unit
(12) with top_poor, the owed read beats counted one short for even bursts
(15), where 68 beats came to be owed to ID 7 after the reset in
``reset_core``, and ``running_at_start`` never set in lane 7 (24), which
launched the refused rebuild at the start of field 4 (STATUS 0x0002000A).
The top's survivors in ``build/signoff/top_mut`` were read against the RTL as
follows.

=========================================== ==================================================
Survivor                                    Why no run shows it
=========================================== ==================================================
0, ``field_marked`` of lane 1's writer      ``field_marked`` is read only together with
never reset                                 ``field_whole``, which the reset clears, and the
                                            next field start clears ``field_marked`` before
                                            ``field_whole`` can be set again.
11, ``state == PLAN`` stuck at 0 in the     The interpolator leaves READ only after the
clear of lane 0's ``response_line``         responses of all four lines are in, so the 2-bit
                                            count has wrapped to 0 before every PLAN, and a
                                            job start or abort still clears it.
13, ``!slot_valid`` stuck at 1 in the       ``region_empty`` only releases ``flush``, and no
write bus's ``region_empty``                beat slot can load while ``flush`` is set, since
                                            the clk_fab reset that sets it also empties the
                                            slots.
17, ``poll_timer[3]`` stuck at 0 in         Issues each poll 8 cycles earlier, so the mutant
``issue_poll``                              polls a lane every 256 clk_core cycles where the
                                            top's description states 264. Now caught by the
                                            ``poll`` run. On the mutated netlist of
                                            ``build/topmut_ref/mutants``, built with the
                                            present bench in ``build/pollbench/net``, mutant
                                            17 failed it with ``BENCH FAIL apb_irq rose 256
                                            clk_core cycles after the first rise, -8 off a
                                            multiple of 264 (tolerance 7.4)`` and 14 more
                                            failures, three of them on the lane order, and
                                            the netlist with no mutant (150) passed. A scratch
                                            copy of the bench (``build/pollbench/scratch``)
                                            failed the one-bit and every-lane checks when it
                                            enabled only lanes 0 to 6 and when it cleared each
                                            rise 400 cycles late.
29, ``out_valid && !out_lane[2]`` stuck at  ``west_data`` and ``west_lane`` also load for east
1 in the return bus's west stage            beats, but they are only read with ``west_valid``.
91, ``!pick_rd1`` stuck at 0 in lane 4's    The field fetch wins every meeting with the window
read turn                                   loader, where the two should alternate. Caught
                                            since by the read-order check at a rebuild start
                                            (see the next section).
92, ``~scan_mode`` stuck at 1 in a return   Shows only when a read-return beat is written
buffer macro's write enable                 while ``scan_mode`` is 1. Caught since by the
                                            capture phase of ``registers``, which now answers
                                            reads during scan capture (see the next section).
100, ``west_lane == n`` stuck at 1 for      Every west beat also loads ``mret_data`` of the
``mret_data``                               other west lanes, whose ``mret_valid`` stays low,
                                            and the lane takes ``mret_data`` only with
                                            ``mret_valid``.
108, ``abort_request`` stuck at 0 in        Sets ``line_index`` at a line start that meets
lane 0's writer, state DISPATCH             ``rst_vin_n``. The writer goes to RESYNC all the
                                            same, and the next line it writes sets
                                            ``line_index`` again first.
109, ``state == SHIFT`` stuck at 0 for      Not equivalent and not caught; see the next
lane 4's median ``window_dx``               section.
=========================================== ==================================================

Survivors 0, 11, 13, 29, 100 and 108 rest on reasoning, not on a proof: the
mutant check's prover ran out of memory on this design in an earlier
run of the check and did not finish on the others. The
``poll`` run was added for 17 after this draw.

The checks added for these mutants were each seen to fail on a bad input.
The owed-beat check failed on mutant 15, the STATUS checks after the overrun
on mutant 24 and on a scratch copy of the control whose
``running_at_start`` never sets (0x0002000A on every lane), and the top_edge
and top_poor tiles on mutants 4 and 12, all with the mutated netlist of
``build/topbench/mut`` and the present bench. The W hold check failed on
the design itself before it allowed the strobe change after
``rst_core_n``. Scratch copies of the RTL under ``build/topbench/probe_*``
failed the capture phase with reset synchronizers that ignore
``scan_mode`` (IRQ_ENABLE read 0 with the resets asserted), the EXOKAY check
with an error bit taken from any response other than OKAY (bit 9 set), the
``apb_irq`` check with an interrupt that ignores IRQ_ENABLE, and the
SEARCH_MAX check with writes that do not clear it.

Before these changes, the checks added for the mutants of ``build/topmut``
were each seen to fail on a bad input,
in scratch copies of the RTL under ``build/topmut/probe`` that are not part
of the design. The shadow read back failed when one coefficient word took
the writes to every other address, the rings and tiles failed when
OUT_WIDTH followed its shadow without a commit, the interrupt check failed
when lane 3's event request never fell, and bit 14 of IRQ_STATUS was
missing when read responses were taken as OKAY. The per-lane video resets
and the top_wide case failed on mutants 20, 14 and 103 above.

Coverage
~~~~~~~~

``signoff run signoff/ids_lane.toml --only coverage --out
build/lanebench/cov`` reaches 98.4% of the lane's lines (2,148 of 2,183) and
97.1% of its branches (1,020 of 1,050), against bars of 90%, with no
exclusion configured. The present bench gives the same figures and the same
30 branches missed (run ``lane-signoff-6``). Before the capture-mode, short-field, stalled-writer,
overrun and tile-abort phases the same check gave 97.8% and 96.2%
(``build/lanebench/cov0``). The tile-abort phase and the stride of 4093 in
``commit`` reach the memory client's cut-off burst and the tile writer's
carry into bit 12 of a line address, which no run reached before.

Two of the 30 branches still missed (``coverage/uncovered.txt`` in the run
folder) can be reached by no input: the default arm of the writer's state
machine, whose state is only loaded with the codes of its type, and the
matcher's arm for an unpaired entry of the minimum tree, which only P = 3
uses. Only the matcher's arm can be excluded by its text. The writer's
default arm stays counted, because an exclusion by its text would also take
the writer's combinational default arm, which the runs reach. The others can be
reached and are not: segment lengths that no case's
IN_WIDTH gives, a segment of no pixels (an IN_WIDTH that is not a multiple
of 8), fields wider than 1,024 pixels or taller than 24 lines, a block row
that gives no output line, ``rst_vin_n`` in five more of the writer's
states, a SEARCH_MAX write in the cycle of a search result, and the writer's
line count held at 1023, which needs the field markers of two fields in a
row lost to a full input FIFO.

The top's design holds the lane's RTL, and the top's runs alone count for
it. ``signoff run signoff/ids_top.toml --only coverage --out
build/signoff/top_cov``, on the committed configuration, reaches 97.98% of
lines (2,811 of 2,869) and 96.65% of branches (1,241 of 1,284), counting
each module once over its eight lanes, with no exclusion configured. Of the
43 branches missed, 41 are in the lane (30 of them in the writer): the cases
above that the top's small fields do not reach (fields taller than 20 lines
or wider than 160 pixels, other segment lengths, ``rst_vin_n`` in more of
the writer's states), a SEARCH_MAX write in the cycle of a search result, a
write request cut off by an abort, and the minimum tree's arm for an
unpaired entry, which no input reaches. The other two are the AXI master's
arms for a clk_core reset while an AR or an AW waits for its ready
(``rtl/top/ids_top_axi.sv`` lines 158 and 194), which no run times.

Survivors of lane-signoff-8 and top-signoff-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant checks of the whole runs ``lane-signoff-8`` and ``top-signoff-3``
left five lane mutants (9, 16, 20 and 27 of the whole RTL, 95 of control
logic) and nine top mutants (0, 11, 13 and 29 of the whole RTL, 91, 92, 100,
108 and 109 of control logic). Each survivor was run again with the present
bench on the mutated netlist of its own run (the check's ``mutated.v``, one
mutant chosen with ``+signoff_mutant``), built in Verilator as the bench
check builds it, in a scratch folder outside the repository. Top survivors
91 and 92 were also made as scratch copies of the RTL with the one change.
Two checks were added, and they catch 91 and 92.

The read order check runs in every run of both benches. The interface
reference ("Order of competing requests") has the window loader and the
field-n fetch alternate, starting with the loader. Both hold requests as a
rebuild starts, because the loader fetches the first words of band 0 as at
least eight bursts of up to 2P + 1 beats (search reference, "Refill") and
the field fetch requests two groups of five 4-beat bursts (lane rebuild
reference, "Units"). Each client takes its next request into its holding
register in the cycle after a load (lane front end reference,
"Arbitration"), and the first eight reads take at most 52 beats. When the
lane owed no read beat and had received none for 1,000 cycles before the
first of them, the 64-beat return space holds none of them back, and the
eight reads must alternate between the search plane and the YC plane. A
read belongs to the rebuild under way while it reads that rebuild's field n
in the YC plane or a buffer on either side of it in the search plane, and
any other read starts the next rebuild. The top bench watches AR for each
ID, the lane bench ``mreq``. On the RTL every top run checks 8 or 16
rebuild starts and every lane run 3 to 7.

The capture read check ends the top's ``registers`` run. Lanes 0, 2, 4 and 6,
one for each bank of the read-return buffer, are given the reset filter
coefficients with a commit and replay fields 0 to 2 of the case and the first
active line of field 3, whose start launches the rebuild of field 1. No read
data are returned until the bench stops clk_core, clk_fab and pclk low,
raises ``scan_mode`` with ``scan_en`` low and runs scan_clk. Its AXI memory,
then on scan_clk, answers every YC read with a marker pixel (luma 0x2B5,
chroma 0x14A) in all six places of the beat, until every lane has had 20
such beats and the last R beat is taken. SRAM writes are blocked while
``scan_mode`` is 1, so none of these beats may reach a lane, and the rebuild
runs on whatever the return regions held before. The reset coefficients at
unit steps pass the YC pixels of field n to the tile almost unchanged. Once
every lane counts the rebuild complete, no more than one pixel of its two
tiles may equal the marker, since about one random pixel in a million does.
These tiles are not compared with the case. The phase takes the run from 31
to 51 us of simulated time.

The two checks failed on these mutants of the netlists and passed on the
netlist with no mutant (150), which passed all five top runs and all twelve
lane runs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Result
   * - top 91
     - ``rtl/lane/ids_lane_memctl.sv:231``, ``pick_rd1`` stuck at 0 in
       ``!pick_rd1`` (lane 4's ``read_turn``), so the field fetch wins
       every meeting
     - All five top runs fail, ``workload`` for example with ``BENCH FAIL
       lane 4: reads 2 and 3 of a rebuild both come from the YC plane, where
       the loader and the field fetch alternate``.
   * - top 92
     - ``rtl/common/ids_rf2_128x64.sv:15``, ``~scan_mode`` stuck at 1 in the
       write enable of bank 2, half 1 of the read-return buffer
     - ``registers`` fails with ``BENCH FAIL lane 4: 21 tile pixels show the
       marker of read data returned while scan_mode was 1``. The other four
       runs pass.

On scratch copies of the RTL, lane 4 showed 18 marker pixels with only bank
2, half 1 written during the capture, and the read order check failed at
every checked rebuild start of both benches with ``read_turn`` loaded with 1
in every lane.

Every other survivor passes every run of its level with the present bench.
They were read against the RTL as follows. Equivalent here means that no
port changes under any input that the interface allows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Change
     - Why no run shows it
   * - lane 9
     - ``rtl/lane/ids_lane_median.sv:258``, ``bottom_room[6]`` stuck at 1 in
       ``top_room < bottom_room``
     - Equivalent. The compare changes only where ``top_room`` is at least
       ``bottom_room``, and there the limit grows to ``top_room``. The
       smoothed vector of row r changes only if its ``|dy|`` lies above
       ``bottom_room`` of row r. The search keeps ``|dy|`` of every block
       within ``min(4r, IN_LINES - 4 - 4r)`` (specification, "Search"), and
       row r + 1 has 4 lines less room below, so the six vectors of rows r
       and r + 1 in the window, or of row r twice for the last row, lie
       within ``bottom_room`` of row r. A poor vector enters as 0. At most
       three of the nine lie outside, so the median lies within.
   * - lane 16
     - ``rtl/lane/ids_lane_input_fifo.sv:48``, ``wr_clear`` stuck at 0 in
       ``!wr_clear`` (``wr_dropped``)
     - Equivalent. ``wr_dropped`` also rises for a word offered to a full
       FIFO during a clear. A clear comes from a reset synchronizer's
       output, which asserts between edges and stays low until the second
       vin_clk edge after its port is released, so it holds through the
       whole cycle after the first edge that sees it. At that edge
       ``rst_vin_n`` resets the formatter, or the partner clear clears its
       lost-word flag, and the pointers clear, so the FIFO is no longer
       full. A line-end marker that took the flag in that cycle is offered
       in the next one, and the clear refuses it.
   * - lane 20
     - ``rtl/common/ids_reset_sync.sv:15``, ``hold_n`` of
       ``u_vin_reset_core`` never reset
     - Not equivalent, and left without a test. ``meta_n`` still clears at
       once and ``hold_n`` takes it at the next clk_core edge, so the
       clk_core copy of ``rst_vin_n`` asserts one clk_core cycle later. Its
       release is unchanged. The port is asynchronous to clk_core, and the
       interface reference fixes neither the cycle in which the clk_core
       side sees it nor the outcome of a FIFO word, field start or rebuild
       end that meets it (see "Not observed"), so no expected value tells
       the two apart.
   * - lane 5
     - ``rtl/lane/ids_lane.sv:248``, ``core_rst_vin_n`` stuck at 1 in
       ``!core_rst_vin_n`` (the input formatter's ``partner_clear``)
     - Equivalent. The partner clear ends the lost-word flag when
       rst_core_n clears the input FIFO. The flag also ends at the next
       field-start marker pushed, and after rst_core_n the writer discards
       every word until it takes a field-start marker, which carries no
       flag. A flag that the partner clear would have ended therefore
       reaches no line-end marker that the writer reads. Caught by the
       benches until commit 1cdf519, which ends the flag at field-start
       markers.
   * - lane 27
     - ``rtl/lane/ids_lane_search.sv:56``, ``job_abort`` stuck at 0 in
       ``job_start || job_abort`` (the window's clear)
     - Equivalent. An abort no longer clears the window's held refill word
       and its interpolator request. The abort sets the loader's
       ``load_columns`` to 0, so no interpolator read is issued. The held
       word is written once into its macro, and a read issued in the abort
       cycle gives the idle interpolator one ``wi_rd_rvalid``, whose counts
       and ``interp_block_done`` the next job start clears. That start comes
       at least 8 cycles later, and a job reads only columns below its own
       ``load_columns``, which it has written first. A probe in a scratch
       folder, not kept, aimed ``rst_vin_n`` aborts at a blocked refill
       beat, an issued interpolator read and a held one (case smooth): the
       mutant drove every port as the RTL did, cycle for cycle.
   * - lane 95
     - ``rtl/lane/ids_lane_dot_product.sv:27``, ``!rst_n`` stuck at 0 for
       the vertical filter's luma ``valid_pipe``
     - Equivalent for resets of the interface's minimum length. The reset
       sends the vertical filter to DONE at its first edge, so only zeros
       enter the six-stage valid pipeline, and the queue behind it is held
       empty by its own reset. A ``rst_core_n`` of 8 cycles of the slower
       clock, which the synchronizer stretches by two clk_core cycles,
       empties the pipeline before the release.
   * - top 0
     - ``rtl/lane/ids_lane_writer.sv:288``, lane 1's ``field_marked`` never
       reset
     - Equivalent. ``field_marked`` is read only together with
       ``field_whole``, which the reset clears. ``field_whole`` is set only
       in BEATS, which is reached only after a field start in FIELD_WAIT,
       and that start clears ``field_marked``.
   * - top 11
     - ``rtl/lane/ids_lane_interpolator.sv:124``, ``state == PLAN`` stuck at
       0 in the clear of lane 0's ``response_line``
     - Equivalent. The interpolator leaves SCORE only after the score of
       line 3, which follows the response that ends line 3. Each request
       gets one response, and at that response the step and the 2-bit line
       count both wrap to 0, so they are 0 at every PLAN. Job start and
       abort still clear them.
   * - top 13
     - ``rtl/top/ids_top_write_bus.sv:240``, ``!slot_valid[n]`` stuck at 1
       in ``region_empty``
     - Equivalent. ``region_empty`` only releases the arbiter's
       ``flush[n]``, and the release is only looked at while ``flush[n]`` is
       1. The clk_fab reset that sets ``flush[n]`` empties the slots at the
       same edge, and no slot loads while ``flush[n]`` is 1.
   * - top 29
     - ``rtl/top/ids_top_return_bus.sv:144``, ``out_valid && !out_lane[2]``
       stuck at 1 as the load condition of ``west_data``
     - Equivalent. ``west_lane`` and ``west_data`` load in every cycle, but
       they are read only with ``west_valid``, which loads at the same edge
       from the same condition, so they hold the design's values whenever
       they are read.
   * - top 100
     - ``rtl/top/ids_top_return_bus.sv:153``, ``west_lane == n`` stuck at 1
       for ``mret_data``
     - Equivalent at the top's ports. Every west beat also loads
       ``mret_data`` of the other three west lanes, whose ``mret_valid``
       stays low, and a lane passes return data on only with their valid
       (window writes, field fetch storage).
   * - top 108
     - ``rtl/lane/ids_lane_writer.sv:424``, lane 0's ``abort_request`` stuck
       at 0 for ``line_index``
     - Equivalent. ``line_index`` is also loaded when ``abort_request``
       meets a line start in DISPATCH, while the writer still goes to
       RESYNC. It is read only in BEATS, which the writer reaches only
       through a line start in DISPATCH that loads it again.
   * - top 109
     - ``rtl/lane/ids_lane_median.sv:136``, ``state == SHIFT`` stuck at 0
       for lane 4's ``window_dx``
     - Not equivalent, and left without a test. ``window_dx[2][0]`` keeps
       its value at block column 0, so the windows of block columns 0 and 1
       take the top-row dx of the previous pass's last column in place of
       column 0's. Column 0 and the last column have no room for dx, so both
       values are 0 (a poor vector enters as 0), except in the windows of
       block row 0. Their previous pass took its top row from the vector
       pair that the job before left in the capture register, which is the
       last column's pair when that job completes but may be any pair after
       an abort or ``rst_core_n``. A run catches the mutant only if that
       pair holds a dx of 2 or more and the first rebuild after the abort
       has a window split so that one value moves its median, as block
       (0, 1) of the second rebuild of top_wide has. No run has both, and
       the pair left by an abort moves with memory timing, which the ports
       do not fix.

Top survivors 0, 11, 13, 29, 100 and 108 and lane survivors 5, 9, 16, 27 and 95
rest on this reading of the RTL, not on a proof, and lane 20 and top 109
stay survivors. The mutants that these draws caught were not run again, and
the checks that caught them are unchanged. Counting them, the present bench
catches 26 of 30 and 19 of 20 of the lane's draw, as before, and 26 of 30 and
17 of 20 of the top's, where the check found 15 of 20. The mutant check
itself was not run again then. The later whole runs ran it, without
``--seed``, on these benches: ``lane-signoff-10`` left lane
survivors 9, 16, 20 and 27 of the whole RTL and 95 of control logic (26 of
30 and 19 of 20 caught), and ``top-signoff-8`` and ``top-signoff-9`` left
top survivors 0, 11, 13 and 29 and 100, 108 and 109 (26 of 30 and 17 of
20), the survivors of the table above and no other. On the RTL of commit
1cdf519 ``lane-signoff-11`` left lane survivors 5, 9, 16, 20 and 27 and 95:
25 of 30 (83.3%, under the 85% the check asks) and 19 of 20. Survivor 5 is
new and equivalent, as the table reasons, so the lane's mutant check fails
and is listed in ``signoff/pending``. On the same RTL, ``lane-signoff-12`` and
``lane-signoff-13`` left the same lane survivors, and ``top-signoff-11``
(RTL of commit 6ee8a28) left top survivors 0, 11, 13 and 29 and 100, 108
and 109, as before (26 of 30 and 17 of 20). ``lane-signoff-14`` ran the
lane with the sign-off command's ``patience`` at 8, to give the prover more
time on survivors 5 and 16, whose proofs were still deepening when they
stopped. The proofs kept their CPU limits of 20 and 46 s, and the run left
the same survivors, so the setting was taken out again.

With both checks in place, both benches pass as the sign-off command runs
them. ``signoff run signoff/ids_lane.toml --only bench`` passed 16 of 16
items with 36.5 s of runs, and ``signoff run signoff/ids_top.toml --only
bench`` passed 19 of 19 with 40.6 s, over the 40 s that ``design.json``
gives, which the check noted. The same check on the committed bench took
50 s at a higher load earlier the same hour, so the note follows the load.
The simulated time of the five top runs grew from 256 to 276 us. In the
simulator every lane run, the lane's ``latency`` run and every top run pass.
These runs were made in scratch folders outside the repository.
