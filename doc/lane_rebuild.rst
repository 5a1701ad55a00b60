Lane rebuild units
==================

``ids_lane_rebuild`` turns the block vectors of the search into the scaled
tile. It takes one vector a block in raster order, smooths it, builds the
block's missing lines, filters the frame horizontally and vertically and
writes the tile lines to memory. Its ports are listed in the specification
(section "Lane RTL partition"). The arithmetic is the bit-exact definition of
the specification's "Video path" section. This section describes the order
in which the units work and what each one buffers.

Units
-----

================== ============================ ======================================
Unit               Storage                      Work per block
================== ============================ ======================================
vector store       four fakeram7_64x28          one read and one write of a word
                                                for every two blocks
median             3x3 vector window, queue of  one smoothed vector
                   four smoothed vectors
field fetch        two groups of five lines by  five 4-beat bursts for every three
                   24 pixels (4800 bits)        blocks
interpolator       four window words, 32 luma   up to 16 window reads, 8 segments
                   sums                         of 8 pixels
horizontal filter  15 luma and twice 11 chroma  about 4 luma columns and 2 chroma
                   samples for each of 8 lines, samples at H_STEP 2.0, each
                   4 result columns             issued for 8 lines
vertical filter    four fakeram_256x64          one history read and one write a
                                                column, up to 4 lines a column
tile writer        one partial beat for each    one 1-beat burst for every 6
                   of 4 open lines              output pixels
================== ============================ ======================================

``ids_lane_dot_product`` holds the multiply-add of both filters. It multiplies
each sample by the two nibbles of its coefficient, adds the halves, sums the
products in a pairwise tree with one level a stage, and then rounds and
clips. The 8-tap unit has a latency of 7 cycles and the 4-tap unit 6.

Order of processing
-------------------

The search delivers vector (r, c). The median unit reads word c/2 of both
vector rows at an even column, holding rows r-2 and r-1 of columns c and
c+1, and writes row r into the slot of row r-2 once both vectors of the word
are known. The new column enters a window of three columns. The median of
block (r-1, c-1) is then formed, and at the last column the window is
shifted once more, with its right column repeated, to form block (r-1, C-1).
Each component is ranked over the nine values, one candidate a cycle, and
the value with at most four smaller and at least five not larger values is
the median. The first row of blocks uses row 0 for the row above it. After
the field's last vector the unit reads the last two rows once more and
forms row R-1 with its own row as the row below.

The interpolator takes the smoothed vectors in raster order. It therefore
runs one block row and two blocks behind the search. For each block it reads
the window words of both fields for the four built lines (a second word
where the vector is not a multiple of 8 pixels), and accumulates the SAD of
the smoothed vector over the same pixels. ``interp_block_done`` is pulsed
when the last window word of the block has arrived. The block's eight frame
lines are then sent to the horizontal filter in order, field n's own lines
from the field fetch and the built lines from the stored luma sums and the
two neighbouring field lines.

The field fetch reads field n in groups of three block columns, which are 24
pixels or exactly four YC beats of each line. For block row r it reads lines
``4r - e`` to ``4r + 4 - e``, clamped to the field, so the first and last of
the five lines serve only as neighbours of built lines. A group's five bursts
are requested when one of the two group buffers is free, so every burst has
room for all its beats. A group buffer is released when the interpolator
finishes the group's last block. Four aligned beats never cross a 4 KiB
boundary because every line starts on a multiple of 64 beats.

From blocks to lines
--------------------

The horizontal filter receives the frame block by block, 8 pixels of 8
frame lines. It keeps for each frame line the last 7 luma pixels and the
last 7 samples of each chroma plane, so an output whose taps end inside the
block can always be formed. Luma columns and chroma samples are produced
separately, as soon as the block holds their last tap, and meet in four
result columns. At H_STEP 2.0 or more the luma output leads the chroma
output by at most two columns and the chroma by at most one, so four
columns are enough. A column is passed on once both its luma and chroma
values are present, for all 8 frame lines at once. Taps before pixel 0 and
past pixel W-1 are taken from those pixels. At the last block of a row every
remaining output is produced.

The vertical filter therefore receives the block row column by column. Word
j of its line history holds column j of the three frame lines above the
block row, so each column is one read and one write. Block row r produces
the output lines q whose index ``i = (q V_STEP) div 4096`` lies from
``8r - 2`` to ``8r + 5``, at most four lines at V_STEP 2.0 or more. Their
taps fall into the three history lines and the row's eight lines. Output
lines with ``i`` at or beyond ``2 IN_LINES - 2`` need only the last three
frame lines, which are in the history after the last row. They are written
at the end of the field, line by line, from the history alone.

The tile writer holds one partial beat for each of the (at most four) lines
that a block row has open, packs pixels into the YC layout and sends each
full beat, or the last beat of a line with zero slots after the last pixel,
as a burst of one beat. ``tile_done`` is pulsed when the last line is sent
and every burst has had ``wr1_done``.

The start address of the next line steps by TILE_STRIDE at every line start
in two cycles. The low 12 bits are added first, and a carry out of them
increments the upper 24 bits in the next cycle, during which the tile
writer takes no pixel. This costs at most one cycle an output line.

Cycle budget
------------

The search allows one block every 560 cycles. A rebuild of a field of R block
rows and C block columns runs from ``job_start`` to ``tile_done``, and the
search paces it. Within a block row the vectors leave the matcher exactly 544
cycles apart (17 rows of 32 steps at any P). Before the search of a block row
the window loader waits until the search has finished the row above and the
interpolator the row above that. It then loads the row's band of 2P + 1 words
(fewer in a narrow field) of up to 24 lines of each field, and the first
vector of the row leaves 557 cycles after the band is in. After the last
vector the median and the interpolator still build the last block row, and
the filters, the last output lines and the completions of the last tile
bursts follow. The length is therefore

   544 R C + (R - 1) (wait + band + 13) + (band 0 + 13) + end

with the parts below, measured in the lane testbench at P = 4 with its
default memory timing (runs ``+test=case`` of the cases tie, texture,
filter, threshold, smooth and extreme, three rebuilds each, with a monitor
of ``job_start``, ``vec_valid``, the loader's state and ``tile_done`` that is
not kept in the repository).

====================== ================================================ ===============
Part                   Content                                          Measured cycles
====================== ================================================ ===============
block                  one search                                       544
wait, second row       the band starts before the first row's last      -7
                       vector leaves
wait, later rows       the interpolator finishes the row above          111 to 127
band 0                 the first band                                   192 to 214
band                   each later band                                  135 to 332
end, per block column  median and interpolator of the last block row    111 to 134
end, rest              filters, last output lines, tile completions     437 to 583
====================== ================================================ ===============

============ ======== ========== ==============================
Case         R x C    Output     Rebuild length (cycles)
============ ======== ========== ==============================
tie          3 x 8    32 x 12    15,178 to 15,218
filter       3 x 12   38 x 13    22,170 to 22,180
texture      3 x 12   48 x 12    22,244 to 22,333
threshold    3 x 16   64 x 12    29,312 to 29,333
smooth       4 x 16   64 x 16    38,461 to 38,475
extreme      6 x 20   80 x 24    70,283 to 70,334
============ ======== ========== ==============================

The band loads and the end depend on the read latency. With reads answered
up to 100 and 400 cycles late (``+read_latency``) the later bands of the
extreme case took up to 493 and 1,658 cycles and its rebuilds 71,187 to
71,244 and 79,984 to 80,142 cycles, still with 544 cycles a block. An output
wider than the frame lengthens the end, which is 32,045 to 32,143 cycles in
the stripes case (OUT_WIDTH 776 from 64 pixels). At 1080i (R = 135,
C = 240) the largest default-memory figures give about 17.72 million
cycles, 547 a block, against the 733 allowed. Bands of 1,658 cycles, as with
reads 400 cycles late, add about 6 a block.

The unit figures below were measured in a block-level simulation of
``ids_lane_rebuild`` against a model of this section, which is not kept in the repository, at IN_WIDTH
1920, IN_LINES 8, OUT_WIDTH 960 and H_STEP and V_STEP 2.0, with the window
read port ready in 40% of cycles and a vector every 560 cycles. The lane
testbench has not measured them yet.

================================================ ================ ==============
Unit                                             Mean cycles      Largest
                                                 a block          seen
================================================ ================ ==============
interpolator (vector taken to block finished)    88               169
horizontal filter (block received to next block) 77               141
================================================ ================ ==============

The median unit takes about 20 cycles a vector, and twice that at the end of a row, and the vertical filter about
5 cycles a column. The field fetch needs about 6.7 beats a block and
requests a group three blocks before the interpolator needs it.

Abort
-----

``job_abort`` returns every unit to idle in the next cycle and clears every
queue, credit and count. Return beats of field reads accepted before the
abort are dropped by the memory client, so the field fetch starts the next
job with its return count at zero.

Invariants
----------

The RTL holds no assertions. Gate-level and random-start simulations begin
with every flip-flop at a random value, and a check inside the RTL can fire
at the first clock edge, before the reset synchronizer has cleared anything.
The following rules hold by construction and are left to the testbench,
which knows when reset has acted.

================== ===========================================================
Unit               Rule
================== ===========================================================
median             A vector never arrives before the previous one was taken.
horizontal filter  When an output is decided, its luma and chroma taps never
                   start before the sample window held for the block.
vertical filter    The luma and chroma pipelines give their results in the
                   same cycle, so only the luma valid writes the output queue.
================== ===========================================================
