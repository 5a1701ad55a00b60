Top level
=========

``ids_top`` holds the eight lanes, the memory path between them and the AXI
port, and the APB registers. The memory path runs in two clocks. The lanes,
the request arbiter, the write bus and the return bus run on clk_core. The
AXI master runs on clk_fab. Requests cross in two register queues, write
data and read data cross in two-clock macros, and pointers and counts cross
in Gray code. The APB registers run on pclk and reach the lanes through the
csr bridge.

=================== ========= ==================================================
Unit                Clock     Module
=================== ========= ==================================================
request arbiter     clk_core  ``ids_top_arbiter``
request queues      both      ``ids_top_request_fifo`` (read and write)
write bus           clk_core  ``ids_top_write_bus``
write buffer        both      ``ids_top_write_buffer``
AXI master          clk_fab   ``ids_top_axi``
read-return buffer  both      ``ids_top_return_buffer``
return bus          clk_core  ``ids_top_return_bus``
write completion    clk_core  ``ids_top_completion``
APB registers       pclk      ``ids_top_apb``
csr bridge and bus  clk_core  ``ids_top_csr``
event crossings     two       ``ids_top_event_crossing`` (field events, AXI
                              errors)
=================== ========= ==================================================

``ids_top_round_robin`` and ``ids_top_pointer_receive`` are common modules:
the first is the round-robin arbiter of the three buses, the second receives
one Gray pointer through ``ids_sync`` and one further register.

Lane handshakes
---------------

Every lane port is registered inside the lane, and every top signal at a
lane port is driven or captured by a register in the strip above that lane.
The die is 1,335 um wide, so lane 0 and lane 7 stand about 590 um from the
middle of the strip, where the arbiter, the buses and the buffers are. A
path between a lane's register and the middle therefore passes one more
register on the way, so that no path crosses more than about 340 um of the
strip in one cycle. For lane-specific signals this is a relay register for
each lane. For the return data, the write data and the csr bus it is one
register for each half of the lane row (lanes 0 to 3 and 4 to 7), at the
middle of that half.

========================= ======================== ============================
Signal                    Register above the lane  Between it and the middle
========================= ======================== ============================
``mreq_*`` (in)           request capture          request relay
``mreq_ready``            ``mreq_ready``           ready relay
``mwr_valid`` (in)        beat capture             beat relay
``mwr_data``,             beat capture             half-row write stage
``mwr_last`` (in)
``mwr_ready``             ``mwr_ready``            ready relay
``mret_pull`` (in)        pull capture             pull relay
``mret_valid``,           ``mret_*``               half-row return stage
``mret_data``
``mdone_valid``           ``mdone_valid``          completion relay
``mflush``                ``mflush``               flush relay
``csr_valid``,            ``csr_*``                half-row csr stage
``csr_write``,
``csr_addr``,
``csr_wdata``
``csr_rvalid``,           answer capture           half-row answer stage
``csr_rdata`` (in)
========================= ======================== ============================

A lane learns of ``mreq_ready`` or ``mwr_ready`` one cycle after the
transfer, so its request or beat is still on the port in that cycle. The
top ignores the lane's valid in the cycle of the ready and in the next one.
The lane must show its next request or beat, or none, from the second cycle
after the ready. The capture and relay registers copy the port every cycle.
The slot in the middle of the strip is loaded from the relay, and after an
accept it stays closed for five cycles, which covers the two cycles of the
ready on its way out, the two ignored cycles at the port and the two
cycles of capture and relay on the way back in. The timing of one request
is:

===== ==========================================================
Cycle Event
===== ==========================================================
t     the lane shows ``mreq_valid``
t+1   request capture above the lane
t+2   request relay
t+3   the slot holds the request; the arbiter picks it
t+4   accepted register; the entry is written into its queue at the end
t+5   ready relay
t+6   ``mreq_ready`` at the lane port (the transfer)
t+7   ignored: the lane has only now registered the ready
t+8   the lane's next request is on the port
t+10  the next request reaches the slot, which has just reopened
===== ==========================================================

A lane can thus transfer one request, or one write beat, every eight cycles.
That is 2.97 GB/s of write beats for each lane against the 311 MB/s a lane
needs.

Request arbiter and queues
--------------------------

The arbiter picks one slot a cycle, round robin, starting after the lane last
accepted. A slot is eligible when its lane is enabled in LANE_ENABLE, the
lane is not flushed, and the target queue held at most five entries in the
previous cycle. That margin covers the entries accepted meanwhile, so six of
the eight entries are used in steady flow. A read is taken without a region check because the lane
reserves its own return space. A write is taken only once the beat that
carried ``mwr_last`` has been written into the lane's write region, so all
beats of the burst are in the buffer before the request enters its queue.

The captures above the lane take nothing while ``mflush`` is high at the
port, and the slots load nothing while the flush state is set in the middle
of the strip. A request or beat that the lane showed just before ``mflush``
rose reaches the relay at most three cycles after the flush state was set.
The flush state stays set for at least the minimum length of ``rst_fab_n``
(8 clk_fab cycles, about 12 clk_core cycles), so such a request is never
taken.

Reads and writes cross to clk_fab in separate queues of eight register
entries. Each side keeps a 4-bit pointer and sends it to the other side in
Gray code. The entries stay in clk_core registers and are read in clk_fab
only after the write pointer that covers them has been seen there.
AXI_ATTR is taken at acceptance and travels with the entry.

===== ====== =================================================================
Queue Width  Entry, most significant field first
===== ====== =================================================================
read  50     AxPROT[2:0], AxCACHE[3:0], lane[2:0], beats minus one[3:0],
             beat address[35:0]
write 52     ``mreq_strb``\[1:0], then as the read entry
===== ====== =================================================================

Write bus and write buffer
--------------------------

The write bus grants one beat a cycle, round robin over the lanes whose slot
holds a beat and whose region has space. The slot holds only the beat's
valid. The beat itself stays in the capture register above the lane, which
holds it while the lane holds it on the port. The grant register is copied
to the middle of each half of the lane row, where it selects the beat into
that half's register one cycle later. A register in the middle of the strip
then writes it into the buffer. The beat is taken from the capture register
two cycles after the grant, while ``mwr_ready`` is on its way out, so the
lane still shows it. Each lane has a grant pointer, counted when a beat is granted, and a
fill pointer, counted when it is written. The region has space while the
grant pointer is less than 32 beats ahead of the drain pointer that returns
from clk_fab.

The write buffer is four ``fakeregfile_128x64`` macros through
``ids_rf2_128x64``, two for each bank of 128 beats of 128 bits. Lane n uses
bank n div 4, words ``32 (n mod 4)`` to ``32 (n mod 4) + 31``. The buffer is
written at clk_core and read at clk_fab. A write region needs no fill
pointer in clk_fab, because the AXI master reads a burst's beats only after
its request has arrived through the queue.

AXI master
----------

The read queue feeds the AR register and the write queue feeds the AW
register. A write burst is taken from its queue only when the AW register is
free and the previous burst has sent its last beat, and its beats are then
read from the write buffer into a queue of four beats that drives the W
channel. W beats may be sent before the AW handshake, as AXI4 allows.
``axi_wstrb`` is ``{8{strb[1]}, 8{strb[0]}}`` for every beat of a burst. A
beat takes its strobe when it is shown on the W channel and keeps it until
it is accepted. The strobe is a register of its own that drives the port
directly; while ``axi_wvalid`` is low it holds the last beat's strobe.

``axi_rready`` and ``axi_bready`` are high whenever clk_fab is out of reset.
An R beat is written into the region of lane ``axi_rid`` in the read-return
buffer. A B response increments the lane's completion count. A response with
``resp[1]`` set, kept or dropped, sets the lane's bit 8+N in IRQ_STATUS.

For each ID the master counts the R beats and B responses still owed. A
write burst waits while 63 B responses are owed for its lane.

Read-return buffer and return bus
---------------------------------

The read-return buffer is eight ``fakeregfile_128x64`` macros as four banks
of 128 beats of 128 bits. Bank b holds the 64-beat regions of lane 2b
(words 0 to 63) and lane 2b+1 (words 64 to 127). Each region is a FIFO with
a 7-bit fill pointer in clk_fab, sent to clk_core in Gray code, and a 7-bit
drain pointer in clk_core. The drain pointer does not cross, since the lanes
reserve their space.

The return bus serves one beat a cycle, round robin over the lanes whose pull
relay is set and whose region is not empty. ``mret_pull`` is captured above
the lane and passes a relay register before the arbiter sees it. The beat
goes from the buffer output register through one register for each half of
the lane row and then to the register above its lane, which drives
``mret_valid`` and ``mret_data``. A beat reaches the lane port exactly seven
cycles after the ``mret_pull`` it was picked on, so a beat can arrive up to
six cycles after the pull falls. That is the limit the lane is built for.

==== ======================================================= ===============
Step Cycle in which the value is held                        Budget count
==== ======================================================= ===============
t    ``mret_pull`` at the lane port
t+1  pull capture above the lane
t+2  pull relay; the arbiter picks a lane
t+3  read command register at the macro pins
t+4  macro read data                                         1 buffer read
t+5  buffer output register                                  2
t+6  strip stage one, at the middle of each half of the row  3
t+7  strip stage two, above the lane; the lane port          4
t+8  lane input register                                     5
t+9  window write                                            6
t+10 window write after one cycle of wait for a search read  7
==== ======================================================= ===============

From the buffer read to the window write this is still at most 7 clk_core
cycles, the bound the refill schedule needs, because the pull relay sits
ahead of the buffer read and the stages after it are unchanged. The buffers
are in the middle of the north edge. Strip stage one is about 340 um from
them, and the lane farthest from stage one (lane 0 or lane 3 in the west
half) is about 250 um further.

Write completion
----------------

clk_fab keeps a 4-bit count of completed bursts for each lane and sends it
in Gray code. clk_core compares it with its own count and pulses
``mdone_valid`` once per difference, one a cycle. The pulse passes a relay
register, as the flush state does, so a pulse never reaches a lane port in
a cycle in which ``mflush`` is high there. Responses arrive at most
one every clk_fab cycle over all lanes, so the difference stays well below
16.

APB registers and csr bridge
----------------------------

The global registers of the interface reference are held in pclk. Every
APB access takes at least one wait state, because ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are registered. A lane access raises a
four-phase request to clk_core with the lane, word address, direction and
write data held in registers that have no reset. clk_core sends the access
on the csr bus through a register for each half of the lane row and a
register above the lane. It captures the answer above the lane, merges the
answers of each half in one register at the middle of that half, keeps the
read data in a held register and raises its acknowledge. The bus thus adds
four clk_core cycles to the lane's own answer time. pclk completes the access when it sees the acknowledge and
lowers its request, and starts no new access until the acknowledge has
fallen. The bridge waits for ``csr_rvalid`` with no time-out and relies on
the lane answering within 4 cycles.

The lanes have no port that reports a finished or failed field. Between
bridge accesses clk_core therefore reads the lanes' STATUS in turn, lane 0
to lane 7, and raises the lane's bit N in IRQ_STATUS when the fields
completed or fields failed count (STATUS bits 23:8) has changed since the
last read. The poll timer restarts when a poll is answered, which puts
polls 264 clk_core cycles apart when no bridge access intervenes, and each
lane's STATUS 2,112 cycles apart. The lane samples STATUS 4 cycles after the
poll is issued, and the answer reaches the field event crossing 6 cycles
after that. The crossing's synchronizer, its receive register and
IRQ_STATUS take at most 5 pclk cycles more. A bit is thus set at most 2,117
clk_core cycles and 5 pclk cycles after the lane's count moves (2,192
clk_core cycles, 1.48 us, at the nominal clocks).

A bridge access waits at most for one poll in flight. A poll that falls due
while a bridge access runs waits for its acknowledge to be seen in pclk and
for the request to fall again in clk_core, at most 14 clk_core cycles and 5
pclk cycles after the poll was due. At most one access is served ahead of
each poll, so every bridge access in that time adds at most 14 clk_core and
5 pclk cycles to the bound. With accesses back to back the bound is 2,229
clk_core and 45 pclk cycles (2,898 clk_core cycles at the nominal clocks).

LANE_ENABLE and AXI_ATTR reach clk_core as held values with a toggle that
moves on each write and once after ``rst_apb_n``. clk_core takes the values
when it sees the toggle move, and once after its own reset. LANE_ENABLE
gates the acceptance of requests and write beats. Read returns and
``mdone_valid`` continue for a lane that is disabled.

Clock domain crossings
----------------------

Every crossing stands behind ``ids_sync``. A received pointer or request
passes one further register, which is held clear while the sending domain
is in reset.

===================================== ============ ============ ===============
Signal                                From         To           Method
===================================== ============ ============ ===============
queue write pointers                  clk_core     clk_fab      Gray, 4 bits
queue read pointers                   clk_fab      clk_core     Gray, 4 bits
queue entries                         clk_core     clk_fab      held registers
return region fill pointers           clk_fab      clk_core     Gray, 8 x 7
write region drain pointers           clk_fab      clk_core     Gray, 8 x 6
completed burst counts                clk_fab      clk_core     Gray, 8 x 4
read and write data                   both         both         two-clock macros
csr request, acknowledge              pclk         clk_core     four-phase
csr address, data, read data          both         both         held registers
LANE_ENABLE, AXI_ATTR                 pclk         clk_core     toggle, held
field events                          clk_core     pclk         four-phase, 8
AXI error events                      clk_fab      pclk         four-phase, 8
reset levels                          each         each         ``ids_sync``
===================================== ============ ============ ===============

The four-phase event crossings merge an event that arrives while a
handshake is in flight into the next one, which is enough for sticky
interrupt bits.

Clocks and scan
---------------

One ``ids_clock_mux`` at the SW corner selects scan_clk for clk_core in shift
mode and drives the whole clk_core trunk, lanes included. clk_fab and pclk
each have their own mux at their entry. The ``vinN_clk`` ports go straight to
the lanes. Chains 8N to 8N+7 of ``scan_in`` and ``scan_out`` connect to lane N.
``scan_out[71:64]`` is tied low in the RTL, and the top's chains are stitched
after synthesis.

Resets
------

``rst_core_n``, ``rst_fab_n`` and ``rst_apb_n`` each have an
``ids_reset_sync`` in their own domain. Each domain also receives the
resets of its partners as levels through ``ids_sync``, used only as
synchronous clears, so the asynchronous assertion of one domain's reset
never reaches running logic of another. The lanes take ``rst_core_n`` and
``rst_vinN_n`` directly and synchronize them themselves.

============================ ===================================================
Reset                        Effect at the top
============================ ===================================================
``rst_fab_n``                The AXI master, both queues and every region clear
                             on both sides. From the first clk_core cycle that
                             sees the reset, the flush state of every lane is
                             set, the slots and pipeline registers in the
                             middle of the strip clear, and no new return beat
                             and no new ``mdone_valid`` is sent. ``mflush``
                             rises at the lane port two cycles later, after
                             the flush relay. The flush state clears once
                             clk_fab is seen out of reset and the lane's slots
                             and regions are empty, and ``mflush`` falls two
                             cycles after that.
``rst_core_n``               The clk_core side clears and every lane resets.
                             clk_fab clears the queues' read pointers and the
                             region pointers, holds a valid AR or AW until it
                             is accepted, and finishes a burst whose data was
                             cut with a correct ``axi_wlast``. A beat shown
                             before the cut keeps its strobe until accepted,
                             and the beats shown after it carry ``axi_wstrb``
                             zero. Every R beat and B response owed
                             when clk_fab sees the reset is marked stale, as
                             are those of an AR or AW still held then. Stale
                             responses are dropped, also after the release,
                             and no request leaves the queues until none is
                             stale. A lane access on APB completes with
                             PSLVERR.
``rst_apb_n``                The global registers and the bridge's pclk side
                             clear. An access in flight in clk_core completes
                             on the csr bus and its answer is dropped. The
                             configuration is sent again after the release, so
                             the lanes are disabled until LANE_ENABLE is
                             written.
============================ ===================================================

The owed counts clear only with ``rst_fab_n``. A response that was owed
before a clk_core reset is therefore never taken as data for a later
request, and ``rst_fab_n``, which resets the interconnect's port as well,
leaves none owed.

Invariants
----------

As in the lane, the RTL holds no assertions, because a check inside the RTL
can fire at the first clock edge of a random-start simulation, before any
reset has acted. The following rules hold by construction and are left to
the testbench.

===================== ========================================================
Unit                  Rule
===================== ========================================================
request queues        No entry is written into a full queue and none is read
                      from an empty one.
return bus            A lane's return region never holds more than 64 beats.
AXI master            The read beats owed to one ID never exceed 64.
===================== ========================================================
