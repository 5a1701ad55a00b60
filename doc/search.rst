Search
======

``ids_lane_search`` finds the vector of every block of field n. It holds the
window loader, the window (eight ``ids_sram_128x64``) and the matcher. The
address mapping, the candidate set, the scores and the choice rules are those
of the specification ("Window", "Search" and "Matcher"). This section gives
the schedule that the RTL implements. P is ``PARALLEL_CANDIDATES`` (2 to 4)
and M = 16 P.

Modules
-------

========================== ====================================================
Module                     Function
========================== ====================================================
ids_lane_search            Sub-block top, port list of the specification.
ids_lane_search_loader     Read client 0: band and column fetches, window
                           writes of returned beats, progress counters.
ids_lane_window            The eight macros and their port arbitration, the
                           held refill beat and the interpolator read port.
ids_lane_matcher           Block sequence, staging words, window registers,
                           candidate units, minimum tree, running best.
ids_lane_matcher_reader    Search read address of one macro, with its own
                           read pointer.
ids_lane_matcher_unit      32 absolute differences and their sum.
========================== ====================================================

``ids_lane_search`` has a ``scan_en`` input beside the ports of the
specification. It drives the test enable of the clock gates.

Candidate schedule
------------------

A block is searched in 17 rows, dy = -8 to 8, of 32 steps each. Step j of a
row scores dx = -M + jP + i with units i = 0 to P-1, so a row covers
dx = -M to M-1 and the block takes 544 steps. A further unit, i = P, scores
dx = M in the last step of each row (j = 31), where it reads the same window
registers as the others. This replaces the column pass of the plan: the 17
candidates at dx = M are scored during the rows, so the block needs no extra
steps and no second copy of the column words. Unit P keeps a running best of
its own, and the two results are merged after the last row, the row result
winning a tie, so the choice is the one of the specification's scan order.

Window reads
------------

Each macro serves one line of each search row. A field n-1 macro of line
phase m holds, in row dy, the line of its phase among 4r-dy to 4r-dy+3, and
a field n+1 macro the line of its phase among 4r+dy to 4r+dy+3. Every macro
reads 4P+1 words a row (17 at P = 4): field n-1 from word c+2P down to c-2P,
field n+1 from c-2P up to c+2P. Over a block that is 17 (4P+1) reads a macro
in 544 steps, 53% of the cycles at P = 4.

The words of a row form a stream of 8 (4P+1) pixels, read from field n-1 in
falling pixel order. The window of step j is stream pixels jP to jP+P+7 of
each of the 4 lines of each field (P+8 columns, one more than the plan, for
unit P). Unit i takes pixel i+7-u of the field n-1 window and pixel i+u of
the field n+1 window for block pixel u. Field n+1 lines are paired with the
field n-1 line of the same k; on odd dy that is the macro of phase m xor 2,
so the field n+1 words are swapped at the window load.

Each macro has four staging words, written in stream order into slot
(word mod 4). A reader issues the next word whenever fewer than four of its
words lie at or beyond the oldest word the window still needs, so it runs up
to two words ahead of the window (one at P = 3, whose window can span three
words). The window is loaded when every macro has landed the words of the
step; otherwise the step waits. The stream runs on from one row to the next
and from one block to the next, so the first words of a row or block are
read during the end of the one before.

Pipeline
--------

========= ==================================================================
Stage     Work
========= ==================================================================
load      Staging words to window registers, candidate validity
1         Absolute differences
2         Sums of four
3         Sums of sixteen
4         Sum of 32 (13 bit SAD), dx and |dx|+|dy| of each candidate
5, 6      Minimum with index over the P units, one level a stage (one
          stage at P = 2); the column best updates in stage 5
7         Running best compare and update, the only one-cycle loop
8         Merge of row and column results, poor flag, vector output
========= ==================================================================

A block's first read is at cycle 0. Words 0 and 1 land at the end of cycles
1 and 2, the first load is in cycle 3 and the last in cycle 546, and the
vector is valid in cycle 546 + 9 = 555 (554 at P = 2, with one tree level).
When blocks follow back to back the first read of the next block is issued
one cycle earlier relative to its first load, which gives 556. A step waits
when a macro has not landed its words, which can add a few cycles where the
read-ahead is short. ``search_len`` is the cycle of ``vec_valid`` less the
cycle of the block's first window read, over any macro. The limit is 560.

A stand-alone simulation of the sub-block (random fields of 64x8 to 256x40
pixels, random memory latency, a stand-in interpolator one block row and two
blocks behind), which is not part of the project's testbench, gave these
lengths:

=== ============ ============
P   Least        Most
=== ============ ============
2   554          559
3   555          557
4   555          556
=== ============ ============

Tie and edge rules
------------------

A candidate is valid when |dx| <= min(8c, IN_WIDTH-8-8c) and
|dy| <= min(4r, IN_LINES-4-4r). The validity bits are computed at the load and
travel with the candidates. An invalid candidate never wins, and the zero
vector is always valid. The key of a candidate is {SAD, |dx|+|dy|}. In the
minimum tree the higher unit wins only with a smaller key, and the running
best is replaced only by a smaller key, so on equal keys the first in scan
order stays. The dx = M best is kept apart and taken only if its key is
smaller than the row result's. The poor flag is set when the chosen SAD
exceeds ``job_poor_sad``.

Refill
------

The loader walks band rows R = 0 to IN_LINES/4. Band R holds lines 4R-12 to
4R+11, which serve the search of block row R and the interpolator on row R-1.
The last band serves the interpolator alone.

At the start of a band the loader fetches words 0 to min(2P, C-1) of every
line pair of the band that lies in the field, for n-1 and then n+1 of each
pair, as bursts of up to 2P+1 beats split at 4 KiB boundaries (216 beats at
P = 4 and full height). Then it fetches one word column a block, column
x = 2P+1 to C-1, as 24 single-beat reads (one per line pair and field),
since the beats of a column lie 240 beats apart. Column x is fetched while
the search works on block x-2P-1, one column ahead, and is complete when every
beat is written. A block may start when its band is in and column
min(c+2P, C-1) is complete.

Column x reuses the slot of column x-21. The loader fetches it only when:

- the search is on block x-2P-1 or later, so no search read of x-21 remains
  (x-21 < c-2P holds for P up to 4);
- the interpolator has finished block x-21+2P of row R-1 (its reads reach 2P
  columns either side of its block).

A new band starts only when the search has read every block of row R-1 and
the interpolator has finished row R-2, because the band rewrites words 0 to
2P of every line and the line rows of lines 4R-16 to 4R-13.

Interpolator progress is counted from ``interp_block_done`` as
``I - (R-1) C``, which must reach C before band R+1 starts.

Requests are issued only by the walk above, and every returned beat is
written into the window within two cycles, so the loader can always take the
beats of a burst. The return side follows the same walk beat by beat to find
each beat's macros and address.

Port arbitration
----------------

A returned beat writes the word of its even line into phase 2k and the word
of its odd line into phase 2k+1 of its field, at the same address, in the
cycle it arrives. Per macro the order is:

1. a refill beat held from the cycle before;
2. a search read;
3. a refill beat that has just arrived (if either of its macros is taken it
   is held for one cycle, and then goes first);
4. an interpolator read.

A refill write therefore waits at most one cycle, and the search read that
yields to it is issued one cycle later, inside the read-ahead of its macro.
Column beats alternate fields and line pairs, so two beats in a row never
target the same macro. Band beats do, but no search reads happen while a band
is fetched.

Interpolator reads are accepted one at a time (``wi_rd_ready`` is low while
one waits), take one cycle for the address (line row and word slot by
constant modulo), and are issued only while the interpolator is on row R-1 of
the current band and the word lies in a complete column. ``wi_rd_rvalid``
follows the issue by two cycles.

Clock gating
------------

``ids_clock_gate`` gates the staging words (one gate per word, enabled by its
write), the window registers (by the load), the four stages of the P row units
(by the stage valid) and of unit P (by the stage valid in step 31). These
banks hold still between blocks, between rows for unit P, and for the whole
time between fields.

Abort
-----

``job_abort`` and ``job_start`` clear the loader, the readers, the pipeline
valid bits, the held beat and the interpolator port in the next cycle. Read
returns of earlier requests are dropped by the memory client.

``search_done`` pulses one cycle after the vector of the field's last block.
