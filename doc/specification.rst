Cuneo-IDS specification
=======================

Cuneo-IDS takes eight 1080i SDI inputs, rebuilds each field as a full frame
with motion compensation and scales the frame down to a tile of at most
960x540 pixels in DRAM. It is built in ASAP7 as one die, ``ids_top``, holding
eight copies of one hardened partition, ``ids_lane``. Each lane owns one
input. The top holds the 128-bit AXI4 master, the request arbiter, the
return and write buses to the lanes and the APB registers. Ports and
registers are given in the interface reference (``interface.rst``).

Video path
----------

This section is the bit-exact definition that the reference model
implements. All arithmetic is on integers.

Input raster
~~~~~~~~~~~~

``vin_data[19:10]`` is the luma channel and ``vin_data[9:0]`` the chroma
channel. A timing reference (TRS) is the luma sequence 0x3FF, 0x000, 0x000,
XYZ. In XYZ, bit 8 is F (0 for the top field, 1 for the bottom field),
bit 7 is V (1 in vertical blanking) and bit 6 is H (1 for EAV, 0 for SAV).
The protection bits are not checked.

An active line starts with the word after an SAV whose V is 0 and ends at
the next TRS. A field starts at the first active line after a TRS that has
V set to 1, or an F different from that of the TRS before it. A reset of the
vin domain forgets the TRSs before it. Pixel x of an active line is
``{Y, C}`` with Y = luma and C = chroma of the x-th word; C is Cb for even x
and Cr for odd x. Only the first IN_WIDTH pixels and IN_LINES lines of a
field are stored. A line with fewer than IN_WIDTH pixels, or with none,
makes the field incomplete, and what its buffer holds from that line on is
not defined. A field with fewer than IN_LINES lines stores the lines it
sends and is incomplete too. The lines it does not send are not written, so
they keep what the buffer held before. An incomplete field is never read by
a rebuild. While CTRL.ENABLE is 0 field starts are ignored, and nothing is
captured, counted or committed. A fall of CTRL.ENABLE takes one sequence
number (see "Field ring").

Field ring
~~~~~~~~~~

Captured fields are numbered by an 8-bit sequence number s that counts field
starts from 0 for the first field after reset, and field s is written to
ring buffer ``s mod 4``. A field start is counted when the writer takes its
first word from the input FIFO. Each reset of the vin domain alone, as the
writer sees it through its synchronizer, and each fall of CTRL.ENABLE
advances s by one more without capturing. The fields captured before and
after such a reset or pause are therefore never consecutive, and the field
starts that would pair them in a rebuild count failed fields and launch
nothing. A field start caught in the FIFO by a reset is lost, so the number
after a reset is one or two above the last field started before it. Buffer
k starts at byte address ``RING_BASE * 2^24 + k * 2^22``.

============== ============ ================================================
Plane          Offset       Layout
============== ============ ================================================
YC plane       0            Line y at beat ``320 y``; pixel x in beat
                            ``x div 6``, slot ``x mod 6``.
Search plane   0x30_0000    Line pair j = y div 2 at beat ``240 j``; pixel x
                            of line y in beat ``x div 8``, byte
                            ``(x mod 8) + 8 (y mod 2)``, value Y[9:2].
============== ============ ================================================

A beat is 16 bytes. Slot t of a YC beat holds a 20-bit pixel ``{Y, C}`` at
bits ``64 (t div 3) + 20 (t mod 3)`` upwards; bits 63:60 and 127:124 are 0,
as are the slots after the last pixel of a line.
The search plane is written one line at a time with byte strobes, so line y
writes only the bytes of its parity.

Each buffer has a complete flag, the field's sequence number and its parity.
A buffer is marked incomplete at the field start that begins to overwrite
it, and complete once the whole field was received and every write burst of
it has completed (``mdone_valid``). A commit (CTRL.COMMIT taking effect)
marks all four buffers incomplete. It takes effect at a field start before
that field is captured, so the field uses the new settings, and the rebuild
considered at the same field start fails.

Rebuild schedule
~~~~~~~~~~~~~~~~

At the start of field s + 2, field n = s is rebuilt from fields n-1, n and
n+1 when all three buffers are complete, their sequence numbers are
consecutive, the parities of n-1 and n+1 differ from that of n, and no
rebuild is running. Otherwise field n is counted as failed and the tile
buffers are not touched. Only field starts that find three fields captured
since reset are counted, so the first two field starts after reset count
nothing. STATUS counts rebuilds, completed or failed, and LAST_FAILED
follows the latest one. A rebuild writes tile buffer ``1 - STATUS.TILE``
(STATUS.TILE is 0 after reset);
when every write burst of it has completed with no failure, STATUS.TILE
flips. A rebuild fails, and STATUS.TILE stays, if ``mflush`` rises, a reset
of either lane domain asserts, or a buffer it reads is overwritten before
it ends (an overrun).

Blocks
~~~~~~

Field n has ``R = IN_LINES / 4`` block rows and ``C = IN_WIDTH / 8`` block
columns. Block (r, c) covers lines 4r to 4r+3 and pixels 8c to 8c+7. Let
``A`` be the search plane of field n-1 and ``B`` that of field n+1.

Search
~~~~~~

``P`` is the number of candidates compared in parallel (parameter
``PARALLEL_CANDIDATES``, 2 to 4) and ``M = 16 P``. A candidate is
``d = (dx, dy)`` with -M <= dx <= M and -8 <= dy <= 8. Its score is

   SAD(d) = sum over k = 0..3 and u = 0..7 of
   | A[4r+k-dy][8c+u-dx] - B[4r+k+dy][8c+u+dx] |

A candidate is valid when every pixel it reads lies in the field:
``|dx| <= min(8c, IN_WIDTH - 8 - 8c)`` and
``|dy| <= min(4r, IN_LINES - 4 - 4r)``. The zero vector is always valid.
The block's vector is the valid candidate of least SAD. Ties go to the
smaller ``|dx| + |dy|``, then to the first in scan order. Scan order is the
row pass, dy from -8 to 8 and within each dy dx from -M to M-1, followed by
the column pass at dx = M, dy from -8 to 8. The poor flag is set when the
least SAD exceeds POOR_SAD.

Vector median
~~~~~~~~~~~~~

The smoothed vector of block (r, c) is the median, taken separately for dx
and for dy, of the nine vectors of blocks (r+i, c+j) with i, j in {-1, 0,
1}. Indices outside the field are clamped to the nearest block. A vector
whose poor flag is set enters the median as (0, 0). If the smoothed vector
is not a valid candidate for block (r, c), the block's own vector is used
instead (as (0, 0) if it is poor).

Rebuilt frame
~~~~~~~~~~~~~

The frame has ``2 IN_LINES`` lines. Block row r gives frame lines 8r to
8r+7. For k = 0..3, line ``8r + 2k + e`` is field n's line 4r+k and line
``8r + 2k + 1 - e`` is the built line k, where e is 0 if field n is a top
field and 1 if it is a bottom field. Built line k of block (r, c) lies
between field n's lines ``a = 4r+k-e`` and ``b = 4r+k+1-e``, each clamped to
0 .. IN_LINES-1.

With the block's smoothed vector d, built pixel x (8c <= x < 8c+8) is

- ``Ym = 2 (A[4r+k-dy][x-dx] + B[4r+k+dy][x+dx])`` (10 bit),
- luma ``Y = Ym``, or ``median(Y_a, Y_b, Ym)`` of field n's pixels at x on
  lines a and b when ``SAD(d) > POOR_SAD``,
- chroma ``C = (C_a + C_b + 1) div 2``.

Horizontal filter
~~~~~~~~~~~~~~~~~

Each frame line of W = IN_WIDTH pixels gives OUT_WIDTH pixels. For output
pixel j let ``s = j * H_STEP``, ``i = s div 4096`` and
``p = (s div 256) mod 16``. With clamp(x) limiting x to 0 .. W-1 and h the
HCOEF taps,

   Y'[j] = clip((sum over t = 0..7 of h[p][t] Y[clamp(i + t - 3)] + 32) >> 6)

where ``>>`` is an arithmetic shift and clip limits to 0 .. 1023. Chroma is
filtered as two planes of W/2 samples, Cb[m] = C[2m] and Cr[m] = C[2m+1],
with the same rule applied to m, ``s = m * H_STEP``, clamping to
0 .. W/2-1. Output pixel j carries Y'[j] and Cb'[j div 2] for even j or
Cr'[j div 2] for odd j.

Vertical filter
~~~~~~~~~~~~~~~

Frame line L of the horizontal filter's output gives OUT_LINES lines. For
output line q let ``s = q * V_STEP``, ``i = s div 4096`` and
``p = (s div 256) mod 16``. With clamp limiting to 0 .. 2 IN_LINES - 1 and v
the VCOEF taps, each of Y and C at column j is

   out[q][j] = clip((sum over t = 0..3 of v[p][t] L[clamp(i + t - 1)][j] + 32) >> 6)

Output lines whose ``i`` lies at or beyond ``2 IN_LINES`` are still written,
from the clamped lines.

Tile
~~~~

Output line q is written at byte address ``TILE_BASE * 4096 + 16 (q *
TILE_STRIDE)`` in the YC layout, ``ceil(OUT_WIDTH / 6)`` beats a line.
Slots after the last pixel of a line are 0.

Lane architecture
-----------------

Units
~~~~~

=================== =========== ============================================
Unit                Clock       Function
=================== =========== ============================================
input formatter     vin_clk     Finds TRS, counts the raster and packs three
                                pixels with line and field flags per FIFO
                                word.
input FIFO          both        fakeregfile_64x64 with Gray pointers.
writer              clk_core    Writes the YC and search planes of the
                                field in capture, keeps the ring metadata.
control             clk_core    Starts, tracks and ends rebuilds.
memory client       clk_core    Drives mreq, mwr and mret. Two read clients
                                and two write clients.
window loader       clk_core    Reads the search planes of n-1 and n+1 into
                                the window, one block column ahead.
window              clk_core    Eight fakeram7_128x64, one for each field
                                and line phase (line mod 4).
matcher             clk_core    Full search, P candidates a cycle.
vector store        clk_core    Two vector rows in four fakeram7_64x28.
median              clk_core    3x3 vector median.
field fetch         clk_core    Reads field n's YC lines for the
                                interpolator.
interpolator        clk_core    Builds the missing lines.
horizontal filter   clk_core    8 taps, 16 phases.
vertical filter     clk_core    4 taps, 16 phases, line history in four
                                fakeram_256x64.
tile writer         clk_core    Packs output lines into bursts.
register block      clk_core    CSR registers, shadow set and status.
=================== =========== ============================================

Window
~~~~~~

Field line y of field f (0 for n-1, 1 for n+1) and word column w (pixels 8w
to 8w+7) are held in macro ``4 f + (y mod 4)`` at address
``21 ((y div 4) mod 6) + (w mod 21)``. A word holds 8 pixels, pixel 8w+u in
byte u. The window thus holds 24 lines of 168 pixels of each field. The
search of block (r, c) reads lines 4r-8 to 4r+11 and words c-M/8 to c+M/8;
the interpolator, one block row and two blocks behind, reads lines 4r-12 to
4r+7 of the previous row. A refill beat of the search plane carries one word
of two adjacent lines and writes one word into each of two macros of the
same field in one cycle. Search reads come first, then refill writes, then
interpolator reads; each macro has one word of search read-ahead, so a
refill write waits at most one cycle.

At the start of each block row the loader fills words 0 to M/8 of the 24
lines for both fields before the first search of the row. Pixels outside the
field are never read by a valid candidate, and the loader does not fetch
them.

Matcher
~~~~~~~

Each of the P units sums 32 absolute differences of 8-bit luma. A cycle
scores P candidates of adjacent dx. The P scores go through a pipelined
minimum with its index, and only the running best compare-and-update is a
one-cycle loop. The row pass takes 17 x 32 cycles (at any P, since each row
has 32P candidates). The 17 candidates at dx = M are scored by an edge unit,
a further unit of 32 differences that works in the last step of each row
from the same window registers and keeps a running best of its own; the two
results are merged after the last row, the row pass winning a tie, so the
choice is that of the scan order above. With a pipeline of at most 11
cycles a block takes at most 555 cycles at any P. A separate column pass
would add ``ceil(17 / P)`` cycles, 9 at P = 2, which would put P = 2 over
560 (see the design review). The cycle count
of each block, from the first window read to the vector's output, is sent to
the register block for SEARCH_MAX.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All are in clk_core. Payloads are valid with their valid signal; a transfer
takes place in a cycle where valid and ready are both high.

======================= ===========================================================
Interface               Signals
======================= ===========================================================
read client k           ``rdK_req_valid``, ``rdK_req_ready``, ``rdK_req_addr[35:0]``,
(0 loader, 1 field      ``rdK_req_beats[3:0]``; ``rdK_ret_valid``,
fetch)                  ``rdK_ret_data[127:0]``. The client requests only when it can
                        take every beat of the burst in consecutive or later cycles
                        without stalling; returns have no ready.
write client k          ``wrK_req_valid``, ``wrK_req_ready``, ``wrK_req_addr[35:0]``,
(0 writer, 1 tile       ``wrK_req_beats[3:0]``, ``wrK_req_strb[1:0]`` held from the
writer)                 first beat; ``wrK_beat_valid``, ``wrK_beat_ready``,
                        ``wrK_beat_data[127:0]``, ``wrK_beat_last``; ``wrK_done``
                        pulses once a burst of the client has completed.
job                     ``job_start`` (pulse) with the working set latched for the
                        rebuild: ``job_buf_prev``, ``job_buf_cur``,
                        ``job_buf_next`` (ring buffers of n-1, n, n+1),
                        ``job_parity`` (of n), and the shadowed registers.
                        ``job_abort`` (pulse) returns every job unit to idle.
                        ``tile_done`` (pulse) from the tile writer when the last
                        burst of the tile has completed.
vector out              ``vec_valid``, ``vec_dx[7:0]``, ``vec_dy[4:0]``, ``vec_poor``,
                        in raster order of blocks; no ready (the vector store always
                        takes a vector).
search length           ``search_len_valid``, ``search_len[11:0]``.
interpolator progress   ``interp_block_done`` (pulse per built block, raster order);
                        the loader overwrites a column only after the interpolator has
                        passed it.
window read             ``wi_rd_valid``, ``wi_rd_ready``, ``wi_rd_field``,
(interpolator)          ``wi_rd_line[9:0]``, ``wi_rd_word[7:0]``; ``wi_rd_rvalid``,
                        ``wi_rd_data[63:0]`` in order of acceptance.
======================= ===========================================================

Top architecture
----------------

=================== ==========================================================
Unit                Function
=================== ==========================================================
AXI master          AR and AW from the request queues, W from the write
                    buffer, R into the read-return buffer, B counted back to
                    the lane as ``mdone_valid``.
request arbiter     Round robin over the lanes' mreq, one accept per cycle.
                    Reads and writes cross to clk_fab in separate 8-entry
                    register FIFOs, so a write never holds up a read.
read-return buffer  Eight fakeregfile_128x64 as 4 banks of 128 beats by 128
                    bits; bank b holds the 64-beat regions of lanes 2b and
                    2b+1, each a FIFO with its own Gray pointers.
return bus          One 128-bit bus with a valid per lane, one beat per
                    cycle, pipelined along the strip.
write buffer        Four fakeregfile_128x64 as 2 banks of 128 beats by 128
                    bits, a 32-beat region per lane.
write bus           Write beats to the write buffer, one grant per cycle,
                    pipelined along the strip.
APB registers       Global registers in pclk and the csr bridge, a
                    request/acknowledge crossing into clk_core, then the csr
                    bus along the strip.
=================== ==========================================================

Read return from a buffer read to the lane's window write takes at most 7
clk_core cycles: buffer read, buffer output register, two strip stages, lane
input register, window write and at most one cycle of wait for a search
read.

Design rules
------------

- Every clock crossing stands behind a synchronizer wrapper. SRAMs, clock
  gates and clock muxes stand behind wrappers too.
- Flip-flops are cleared synchronously from the output of their domain's
  reset synchronizer. A reset coming from a partner domain is used only
  through a two-stage synchronizer of its own, as a synchronous clear, and
  pointers and requests arriving from that domain pass one further stage and
  are blocked while that clear is high, so no partly cleared value is used.
- Registers that hold the data of a handshake (csr address, write data,
  read data, configuration crossing into vin_clk) have no reset and change
  only on a new access.
- SRAM writes are blocked while scan_mode is 1.
- Clock gates are ICG cells with the test enable on scan_en.

Lane RTL partition
~~~~~~~~~~~~~~~~~~

The lane's clk_core datapath is built as two sub-blocks under ``ids_lane``.
Job parameters are the working set latched at ``job_start`` and held until
the next ``job_start``.

``ids_lane_search`` holds the window loader, the window and the matcher.

======================== ===== ==================================================
Port                     Dir   Notes
======================== ===== ==================================================
clk, rst_n, scan_mode    in
job_start, job_abort     in    pulses
job_in_width[10:0]       in
job_in_lines[9:0]        in
job_ring_base[15:0]      in
job_buf_prev[1:0]        in    ring buffer of field n-1
job_buf_next[1:0]        in    ring buffer of field n+1
job_poor_sad[12:0]       in
rd0_req_*, rd0_ret_*     mixed read client 0
vec_valid, vec_dx[7:0],  out   one vector per block, raster order
vec_dy[4:0], vec_poor
search_len_valid,        out   cycles of each block search
search_len[11:0]
search_done              out   pulse after the field's last vector
interp_block_done        in    pulse per interpolated block
wi_rd_valid,             in    window read request
wi_rd_field,
wi_rd_line[9:0],
wi_rd_word[7:0]
wi_rd_ready              out
wi_rd_rvalid,            out   read data, in order of acceptance
wi_rd_data[63:0]
======================== ===== ==================================================

``ids_lane_rebuild`` holds the vector store, median, field fetch,
interpolator, both filters and the tile writer.

======================== ===== ==================================================
Port                     Dir   Notes
======================== ===== ==================================================
clk, rst_n, scan_mode    in
job_start, job_abort     in
job_in_width[10:0],      in
job_in_lines[9:0]
job_out_width[9:0],      in
job_out_lines[9:0]
job_h_step[15:0],        in
job_v_step[15:0]
job_ring_base[15:0]      in
job_buf_cur[1:0]         in    ring buffer of field n
job_parity               in    1 when field n is a bottom field
job_tile_base[27:0]      in    the tile buffer being written
job_tile_stride[11:0]    in
job_poor_sad[12:0]       in
job_hcoef[1023:0]        in    phase p, tap t at bits 8 (8p+t) upwards
job_vcoef[511:0]         in    phase p, tap t at bits 8 (4p+t) upwards
vec_valid, vec_dx,       in
vec_dy, vec_poor
interp_block_done        out
wi_rd_valid,             out
wi_rd_field,
wi_rd_line, wi_rd_word
wi_rd_ready              in
wi_rd_rvalid, wi_rd_data in
rd1_req_*, rd1_ret_*     mixed read client 1
wr1_req_*, wr1_beat_*,   mixed write client 1
wr1_done
tile_done                out   pulse when the tile's last burst has completed
======================== ===== ==================================================

A write client raises ``wrK_req_valid`` with its payload before or with its
first beat and holds it until ``wrK_req_ready``. The memory client forwards
the burst's beats to ``mwr`` and then presents the request on ``mreq``, and
raises ``wrK_req_ready`` in the cycle the top accepts it. After
``job_abort`` the memory client drops the return beats of reads accepted
before it, so a client starts again with nothing outstanding. Clients
never issue a burst that crosses a 4 KiB boundary.

Wrappers
~~~~~~~~

=============================== ===============================================
Wrapper                         Ports and behaviour
=============================== ===============================================
ids_sram_128x64,                clk, scan_mode, ce, we, addr, wdata, rdata.
ids_sram_256x64,                Single port. A read (ce and not we) gives rdata
ids_sram_64x28                  in the next cycle, held until the next access.
                                Writes are blocked while scan_mode is 1.
ids_rf2_64x64, ids_rf2_128x64   wclk, rclk, scan_mode, wen, waddr, wdata, ren,
                                raddr, rdata. Two clocks. A read gives rdata
                                after the next rclk edge, held until the next
                                read. A read of the address being written
                                gives undefined data.
ids_sync #(WIDTH)               clk, d, q. Two flip-flops, no reset.
ids_reset_sync                  clk, rst_in_n, scan_mode, rst_out_n.
                                Asserts at once, releases after two clk edges,
                                held released while scan_mode is 1.
ids_clock_gate                  clk, enable, scan_en, gclk. ICG cell.
ids_clock_mux                   clk0, clk1, select, clk_out. select is static.
=============================== ===============================================

Implementation targets
----------------------

The lane is planned at about 100,000 cells at P = 4, the size of its first
synthesis (``runs/lane-size.rst``). Most of them are in the horizontal
filter, the matcher, the field fetch and the register block, which keeps
the coefficient sets in flip-flops.

Utilization is the area of the placed standard cells, taps included and
fillers and decaps left out, plus the area of the macros, over the core
area, read on the routed layout. At the top each lane counts with its whole
footprint. It is held within one point of 64% in the lane and of 62% at the
top. Channels between lanes are at most 10 um wide.
