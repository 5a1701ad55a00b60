Lane front end
==============

The lane front end takes the SDI stream into the lane, writes each field
into the field ring in DRAM and runs the rebuild schedule. It contains the
input formatter and the write side of the input FIFO in the video clock, and
the read side of the FIFO, the writer, the memory client, the control unit
and the register block in clk_core. ``ids_lane`` also holds the reset
synchronizers, the video clock mux and the registers at the lane edge. The
search and rebuild sub-blocks are described in the specification.

Lane edge
---------

Every input port of the memory and csr interfaces and ``vin_data`` goes
straight into a flip-flop, and every output port comes straight from one.
The clocks, resets and scan pins are the exceptions. ``scan_out`` is tied
low in RTL and ``scan_in`` is unused until the chains are stitched.

The video clock of the lane is ``vin_clk`` in functional mode and
``clk_core`` while ``scan_mode`` is 1, selected by ``ids_clock_mux``.

====================== ============ ============ ===============================
Reset synchronizer     Clock        Input        Clears
====================== ============ ============ ===============================
``u_core_reset``       clk_core     rst_core_n   all clk_core logic
``u_vin_reset``        video clock  rst_vin_n    formatter, FIFO write side
``u_vin_reset_core``   clk_core     rst_vin_n    FIFO read side, and makes the
                                                 writer and control fail the
                                                 field in capture and the job
``u_core_reset_vin``   video clock  rst_core_n   FIFO write side
====================== ============ ============ ===============================

Input formatter
---------------

The formatter delays the stream by three words so that a TRS is recognized
before its first word would be taken as a pixel. An active line starts after
an SAV with V equal to 0 and ends at the next TRS. The formatter stores a
line only while it is capturing, and it starts capturing at the first field
start seen with CTRL.ENABLE set. Clearing ENABLE ends the line in progress at
once and stops capture until the next field start. CTRL.ENABLE reaches the
video clock through ``ids_sync``.

At most 1920 pixels of a line and 540 lines of a field are passed on. Pixels
are packed three to a FIFO word from pixel 0 of each line. The last word of a
line carries the pixels left over.

========= ========================== ==========================================
Bits      Pixel word                 Marker word
========= ========================== ==========================================
63        0                          1
62        1 on the first word of a   1 for a line end, 0 for a field start
          line
61:60     pixel count, 1 to 3        0
59:0      pixel k at bits 20k+19:20k bit 0 is the flag, the others are 0
          as ``{Y, C}``
========= ========================== ==========================================

The flag of a field start marker is F of the field. The flag of a line end
marker is the error bit, set when a word was lost because the FIFO was full.

A field start marker is sent before the first line of a field and a line
end marker after every stored line, also one cut short by ENABLE. A word
offered while the FIFO is full is lost and sets the formatter's lost-word
flag. The flag ends at the next line end marker, which carries it as the
error bit, at the next field start marker pushed into the FIFO, or when a
clk_core reset clears the FIFO. Words lost before a field start marker thus
belong to the field before it. A word offered while the write side is cleared by
either reset is discarded without setting the bit, because the writer drops
all input up to the next field start after a reset. Otherwise a line cut by
``rst_core_n`` would fail the first line of the next field.

Input FIFO
----------

The FIFO is an ``ids_rf2_64x64`` with 7-bit pointers that cross in Gray code
through ``ids_sync``. A received pointer passes one further register, held at
0 while either reset of the receiving side is asserted. Both pointers are
cleared by either reset, so the FIFO is empty on both sides after any reset.

The read side keeps a committed pointer and a read-ahead pointer. The writer
reads ahead of the committed pointer and then releases a number of words.
A release moves both pointers to the committed pointer plus that number, so
a release of zero rewinds the read-ahead pointer. The committed pointer is
sent to the write side one step per clk_core cycle, so its Gray code changes
by one bit at a time. Read data appear in the cycle after the read.

Writer
------

Each line is written in segments of 96 pixels, the last one holding the rest
of IN_WIDTH. A segment is started only when the FIFO holds all its words, so
the writer never holds the write path while waiting for video. The segment
is read twice. The first pass writes the YC plane as 16-byte beats of six
pixels with ``mreq_strb`` 11. The FIFO is then rewound and the second pass
writes the search plane, eight pixels a beat, with ``mreq_strb`` 01 for an
even line and 10 for an odd line. The search bytes are written into both
halves of the beat. The words of the segment are released after the second
pass.

=============== ============== ============ ====================================
Segment pixels  FIFO words     YC beats     Search beats
=============== ============== ============ ====================================
96              32             16           12
8m (m < 12)     ceil(8m / 3)   ceil(4m / 3) m
=============== ============== ============ ====================================

A pass is split into bursts at every 4 KiB boundary (256 beats). YC
segments start on a 16-beat boundary and never split. A search pass of 12
beats can split into two bursts. A field of 1920 x 540 pixels has 5,400
search passes, and the plane layout splits 169 of them.

After the last segment the writer skips the rest of the line up to its line
end marker. A line that ends before IN_WIDTH pixels, or whose line end
marker carries the error bit, makes the field incomplete. A field is whole
when its line IN_LINES-1 has been written in full and no line failed. Lines
beyond IN_LINES are read and dropped.

A field start marker that arrives before line IN_LINES-1 ends the field
short. The lines it did not send are not written, and the field stays
incomplete. Writing them as zeros would need a second set of line and
address state beside that of the next field, whose words arrive right
behind the marker. A writer built that way took 1,049 more cells (run
``lane-short-field-1``), which the lane's cell limit does not allow.

Ring metadata
~~~~~~~~~~~~~

The writer keeps, for each of the four buffers, a complete flag, the 8-bit
sequence number and the parity. The first field captured after a reset of
clk_core gets sequence number 0. At a field start marker the writer first
waits until every write burst of the previous field has had its
``wr0_done``, which marks the previous field complete if it was whole. It
then releases the marker from the FIFO, clears the complete flag of buffer
``s mod 4``, stores the new sequence number and parity, updates FIELD_INFO
and pulses ``field_start`` to the control unit. The field start is counted
in that cycle.

Each assertion of the video reset seen through ``u_vin_reset_core`` while
the writer is out of reset advances the next sequence number by one more,
and no field is captured for that number. Each fall of CTRL.ENABLE does
the same, so the fields captured on the two sides of a pause are never
consecutive and no rebuild pairs them. A video reset that is already
asserted when the clk_core reset ends takes no number. A marker that is
still waiting for the previous field's completions when the video reset
arrives is cleared with the FIFO and takes no number, so the field after the
reset gets a number one or two above the last one in FIELD_INFO.
The complete flag of the field in capture is set as soon as the field is
whole and its last burst is done. A commit taking effect clears all four
flags.

The field in capture is dropped and stays incomplete when ``rst_vin_n`` or
``mflush`` asserts. A field that is whole, with every burst completed, stays
complete. After either the writer discards FIFO words up to the next field
start marker. A burst already announced to the memory client is finished with zero
beats after a video reset. After ``mflush`` the burst is dropped, because
the memory client drops it too. While ``mflush`` is high the writer reads
nothing from the input FIFO. A field start marker that finds room in the
FIFO meanwhile is taken when ``mflush`` falls, and its field fails if the full
FIFO lost a word. A marker that meets a full FIFO is lost with the words, and
its field start takes no number.

Memory client
-------------

Port timing
~~~~~~~~~~~

The lane shows at most one request on ``mreq`` and one beat on ``mwr``. A
transfer is a cycle with valid and ready both high, and the lane registers
the ready, so the port shows the same request or beat in the cycle after the
transfer. A ready in that cycle is ignored. From the second cycle after the
transfer the port shows the next request or beat, or nothing. ``mret_pull``
is high whenever the lane is out of reset and ``mflush`` is low, because every
read client can take the beats it has asked for.

Arbitration
~~~~~~~~~~~

Each read client's request is first taken into a holding register of its
own. ``rdK_req_ready`` is high while that register is empty and neither
``job_abort`` nor ``mflush`` is high, so it depends on no arbitration and
the client's next request can be taken in the cycle after the held one is
loaded. Arbitration and the free return space see only the held requests,
which puts one cycle between a client's transfer and the earliest load of
its read into the request register. ``job_abort`` and ``mflush`` empty both
holding registers.

A read is loaded into the request register only when the lane's free return
space covers ``mreq_beats + 1`` beats. The space is reserved when the read is
loaded and freed by one for every beat received. The loader and the field
fetch alternate, starting with the loader after reset. A write request is
loaded once all the beats of its burst have been accepted. When a read and
a write are both ready, reads go first, but a write that has waited while
one read was loaded goes next.

The write path serves one burst at a time. At the end of a burst the writer
is chosen before the tile writer. The memory client sends the beats of the
burst, then loads its request, and raises ``wrK_req_ready`` in the cycle it
sees the request accepted. The next burst's beats wait for that.

======================= ===========================================================
Limit                   Value
======================= ===========================================================
free return space       64 beats
read bursts outstanding 32 (the depth of the return order queue)
write bursts awaiting   16 (the depth of the completion queue)
``mdone_valid``
======================= ===========================================================

Return and completion routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each loaded read enters the return order queue with its client and length.
Returned beats go to the client at the head of the queue, straight from the
lane edge register, so a window refill beat reaches ``ids_lane_search`` in
the cycle after it arrives at the lane. The client, length and drop flag of
the head entry are copied into registers of their own whenever the head
moves or a read is loaded into the entry that becomes the head, so that a
returned beat is steered without a choice among the 32 entries. Each loaded write enters the
completion queue, and each ``mdone_valid`` pulses ``wrK_done`` of the client
at its head.

Abort and flush
~~~~~~~~~~~~~~~

``job_abort`` marks every read in the return order queue, and every tile
writer entry in the completion queue, as dropped, so their beats and
completions are swallowed. A tile writer burst whose beats have started is
completed with zero beats and a request of ``mreq_strb`` 00. A tile writer
request already loaded completes without ``wr1_req_ready``.

While ``mflush`` is high the memory client loads nothing and takes no beat.
It clears the request and beat registers, both queues and the write path,
and restores the free return space to 64 beats.

Control
-------

The control unit is idle or busy. Field starts drive it on a fixed schedule
counted from the cycle of the writer's ``field_start`` pulse (cycle F).

===== ===========================================================================
Cycle Action
===== ===========================================================================
F     A running rebuild whose buffers include ``s mod 4`` is aborted as an overrun
F+1   ``job_abort``. The register block copies the shadow set if a commit is
      pending
F+2   ``commit_taken`` clears the complete flags
F+3   Field n = s-2 is checked and either launched or counted as failed
F+4   ``job_start`` with ``job_buf_prev``, ``job_buf_cur``, ``job_buf_next`` and
      ``job_parity``
===== ===========================================================================

The control unit counts field starts since the clk_core reset. The first two
have no field n = s-2, so their check at F+3 is skipped and they count
nothing. From the third on, every field start is checked and counts either a
launch or a failed field. A video reset or a fall of CTRL.ENABLE does not
restart this count, because the sequence number it advances already fails
the checks that would pair fields from both sides of it.

The check needs the three buffers complete, consecutive sequence numbers,
parities of n-1 and n+1 different from that of n, no rebuild running at
cycle F, and neither ``mflush`` nor a video reset asserted. A rebuild running
at F is always overrun, because it rebuilds field s-3 and field s overwrites
its buffer ``(s-4) mod 4``. Such a field start thus counts two failed fields,
the aborted rebuild and the refused field n.

A busy lane also aborts its rebuild while ``mflush`` or the video reset is
asserted. ``tile_done`` ends the rebuild, flips STATUS.TILE and counts a
completed field. Each abort and each refused field counts a failed field and
sets LAST_FAILED. ``job_tile_base`` is TILE_BASE1 while TILE is 0 and
TILE_BASE0 while it is 1.

The other job parameters are the working set itself. It changes only at a
field start, and a rebuild that is running at a field start is aborted
there, so the working set is constant for the whole of every rebuild.

Register block
--------------

A csr access is registered at the lane edge. In the next cycle a write
updates its register, and a read selects one word among the registers and
one among the coefficients, both registered. The final choice goes to the
output registers, so ``csr_rvalid`` and ``csr_rdata`` reach the lane port
three cycles after ``csr_valid``. A write returns
read data 0. Reads of shadowed registers return the shadow copy. Bits above
a register's width read as 0 and are ignored on write.

The address and write data registers at the edge and ``csr_rdata`` have no
reset. A write to SEARCH_MAX clears it, and a search length reported in the
same cycle is kept. A write of CTRL with COMMIT set in the cycle of a field
start sets COMMIT_PENDING again after the copy, so the new commit waits for
the next field start.
