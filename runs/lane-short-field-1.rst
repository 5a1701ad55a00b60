Lane short field: zero lines against the cell limit
===================================================

The lane bench's ``csr`` run with ``+short_lines=4`` failed as a listed miss
(``lane_short_field``): the specification had the lines that a short field
does not send written as 0, and the writer never wrote them. The writer of
``runs/lane-short-field-1.patch`` writes them. At the next field start
marker it keeps the short field's buffer, RING_BASE, IN_WIDTH and IN_LINES,
its line and its addresses, and writes the missing lines as zero segments of
96 pixels whenever it would otherwise wait for video. Writing them at the
marker itself overflows the 64-word input FIFO, since the next field's words
follow the marker at once, and the capture phase of the ``csr`` run misses
nine lines, over 1,000 cycles of writes.

With that writer the bench passed all twelve runs and the short-field run,
and coverage stood at 98.28% of lines and 96.93% of branches. The lane was
routed with it (setup +24.9 ps, hold +6.3 ps at the flow's extraction), but
sign-off's size check failed (``signoff run --only size`` and the layout
checks, folder ``build/signoff/lane_layout1``):

::

   FAIL  size         1 of 2 items passed, 104 s
           fail cells: 1.0273e+05 cells (at most 1.02e+05), buffers and ties aside; 68000 planned

=================================== ============ ============ ==============
Netlist                             Cells        Registers    Size check
=================================== ============ ============ ==============
writer of commit c07835e            101,698      25,193       passes
zero-line writer                    102,730      25,331       fails by 730
zero-line writer, synthesis effort  102,978      25,331       not run
high
zero-line writer, synthesis goal    102,281      25,331       not run
area
=================================== ============ ============ ==============

The first two counts are the synthesis log's (the sign-off counts 101,681
and 102,730). The writer alone grew from 3,144 to 3,958 cells, 138 of
them registers, when synthesized by itself. Neither synthesis setting
brings the lane under the limit, and the lane had only 319 cells to spare.

The specification ("Input raster") now has a short field store only the
lines it sends, so the lines after them keep what the buffer held. The
field is incomplete either way, and no rebuild reads an incomplete field.
The writer of commit c07835e stays, the bench checks the new rule (the
lines not sent stay unwritten, and the field counts as failed), and the
``csr`` run of the sign-off list now has the short-field lines by default.
The zero-line writer is kept as the patch beside this record.
