Reference model
===============

The reference model gives the bit-exact output of one lane for a given
register set and SDI stream. It is written from the sections Video path and
Field ring of the Cuneo-IDS specification and from the interface reference,
in Python 3 with the standard library only, and runs under Python 3.11 and
3.13. It has no notion of cycles. The testbenches compare the RTL with its
results through the test cases that ``model/make_cases.py`` writes.

Coverage
--------

================================ ==============================================
Function                         Model (``model/ids_model.py``)
================================ ==============================================
TRS decoding, field starts,      ``parse_stream``; ``make_stream`` and
active lines and pixels          ``trs_xyz`` build streams
Lane registers, shadow set and   ``LaneConfig``, ``Lane.write_register``,
commit                           ``Lane.field_start``
Field ring: sequence numbers,    ``Lane.field_start``, ``Lane.line``,
buffers, complete flags, YC and  ``line_writes``, ``pack_yc_beat``
search planes with byte strobes
Rebuild schedule and failure     ``Lane.try_rebuild``
rules, tile buffer selection,
STATUS and FIELD_INFO
Search with validity, edge rule, ``block_sads``, ``pick_vector``,
tie rule and poor flag, for P =  ``search_field``
2, 3 and 4
3x3 vector median with clamping, ``smooth_vectors``
poor-as-zero and validity
Interpolator with the poor-match ``build_frame``
fallback and chroma mean
8-tap and 4-tap polyphase        ``polyphase``, ``horizontal_filter``,
filters                          ``vertical_filter``
Tile packing and addresses       ``tile_writes``
Memory image with byte strobes   ``MemoryImage``, ``write_regions``
and each lane's write regions
================================ ==============================================

A rebuild reads its fields back from the model's memory image, as the lane
reads them from DRAM, so the ring layout and the rebuild are checked
together. Write bursts complete at once and a rebuild ends within its field
period, so the model gives the outcome of a run without stalls, overruns,
resets or ``mflush``. Cycle counts (SEARCH_MAX and the search length), the
window, the internal interfaces and the order of memory requests are not
modelled.

Running
-------

=============================================================== ===============================
Command                                                         Result
=============================================================== ===============================
``python3 model/test_model.py``                                 Self-test of the model, and a
                                                                check that the committed cases
                                                                match a fresh run of the
                                                                generator.
``python3 model/make_cases.py``                                 Writes every case into
                                                                ``tests/cases``.
``python3 model/make_cases.py --case tie --out DIR --frames``   Writes one case into another
                                                                folder, with the rebuilt
                                                                frames.
=============================================================== ===============================

The self-test plants a shift in random planes and finds it, compares the
search with a literal reading of the rule (every candidate in scan order,
strict comparison) on planes with many equal SADs for P = 2, 3 and 4,
checks the tie order, the column pass, the edge rule and the strict
thresholds, takes medians of known vectors, and checks that unit
coefficients return their input, the rounding and clipping of the filters,
the standard TRS words, both beat layouts and the tile buffer sequence.

The generator builds each case's fields, runs them through the model as a
stream and writes the files. It stops with an error if a captured field
differs from what was sent, if a planted extreme vector is not found, or if
a threshold block's least SAD is not its target. The default run takes
about 5 seconds.

Test cases
----------

The cases and their file formats are described in the README of
``tests/cases``. Every case writes its registers, sends six fields and
expects three rebuilt fields, except the parity case, which expects one.
The default run of the generator printed these figures for P = 4 (vectors
found at the planted motion, out of the blocks of each rebuilt field):

=========== ================ ========================= ======================
Case        Blocks a field   Vectors at the motion     Poor blocks a field
=========== ================ ========================= ======================
smooth      64               28, 28, 28 at (3, 1)      0
texture     36               not planted               17, 13, 15
extreme     120              8 planted, all found      112
threshold   48               42, 42, 42 at (-2, 0)     14, 15, 14
filter      36               30, 30, 30 at (1, 0)      0
tie         24               ties: 6 by distance, 54   6, 18, 6
                             by scan order
stripes     16               12, 12, 12 at (1, 0)      4, 4, 4
top         16               2, 3, 4 at (2, 0)         1, 0, 0
=========== ================ ========================= ======================

Blocks outside these counts are at the field's edge, where the motion is
not a valid candidate.

Decisions beyond the specification
----------------------------------

The model takes these decisions where the specification leaves a choice.

- The first field captured after reset has sequence number 0.
- A commit takes effect at a field start before that field is captured, so
  the field is captured with the new working set. The rebuild considered at
  the same field start then fails, because the commit marks every buffer
  incomplete.
- At a field start the field two before it is counted as completed or
  failed only if it was captured since reset, so the first two field starts
  count nothing. A rebuild is counted as completed when it ends. LAST_FAILED
  follows the latest count.
- STATUS.TILE is 0 after reset, so the first rebuild writes tile buffer 1.
- A field starts at the first active line after a TRS that has V set to 1,
  or an F different from that of the TRS before it. A reset of the vin
  domain forgets the TRSs before it, and the stream given to the model
  begins at such a reset. An active line ends at the first word of the next
  TRS, which is not a pixel.
- Slots after the last pixel of a YC-plane line are written as 0, as in the
  tile.
- The fields completed and failed counters of STATUS count rebuilds, not
  captured fields.
- The SAD of the vector used by the interpolator is that of the same
  candidate in the search, since both read the same window pixels.
- The chroma of the horizontal filter has ``OUT_WIDTH / 2`` outputs in each
  plane.
