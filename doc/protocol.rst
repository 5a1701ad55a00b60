Memory protocol models
======================

The memory protocol between the lanes and the AXI4 port is checked with two
Murphi models in ``model/murphi``. ``memory_protocol.m`` follows every
message of the protocol, from a lane's request to the memory behind the AXI
port and back, through ``rst_core_n`` and ``rst_fab_n``.
``request_pipeline.m`` follows the clk_core side cycle by cycle: the lane's
registered ports, its return-space count, the strip registers, the request
and write-beat arbiters with the region counts, and the return bus. Both are
written from the interface reference (sections "Memory request protocol" and
"Reset of one domain") and the specification (sections "Internal
interfaces" and "Top architecture").

``make model`` generates each checker with rumur, compiles it with
``-O2 -mcx16`` and runs it with a limit of 300 s. It is not part of CI.
Runs expected to pass use two threads. Runs expected to stop on a message
use one thread, except the two longest, because with more threads the first
error found can change from one run to the next. A run expected to pass
must end with no error in more than zero states. A run on a broken variant
must stop on the one message named for it in ``model/murphi/model.mk``. A time-out, a build failure or any other
message fails the run. Variants are made by changing constants at the top of
a model (``MUTANT``, the hold-off lengths and the reset budgets), and a
constant that is not found fails the run.

Message model
-------------

Size
~~~~

The model is the smallest system in which requests of two lanes meet on
the arbiter, both request queues, the AXI port with two IDs and the return
path, and in which reads and writes of one lane overlap. Only lane 0 writes,
to keep the run under five minutes.

======================== ============================================
Item                     Size in the model
======================== ============================================
Lanes                    2. Lane 0 reads and writes, lane 1 only reads
Bursts                   1 or 2 beats (lane 1: 1 beat)
Return region            2 beats per lane
Write region             2 beats per lane
Read and write queues    2 entries each
Writes in flight         2 per lane
Memory                   1 accepted AR per ID, 1 accepted AW, W buffer
                         of 2 beats, 1 B per ID
Fields                   2 per lane: field 0 is written and read back,
                         field 1 is only read
Resets                   one ``rst_core_n`` and one ``rst_fab_n`` per
                         run, at any point, one after the other
======================== ============================================

Every message is one rule: a lane presents a read or a write, a write beat
enters the write region, the arbiter accepts a request into its queue, AR
and AW are issued and accepted, a W beat is sent, the memory completes a
write, an R beat or a B response arrives, a return beat reaches the lane and
``mdone_valid`` reaches the lane. The memory returns data in order within an
ID, interleaves the two IDs at beat level, applies a write when all its
beats are in and holds the field value of the last write. The field value
is a write's tag, or a torn value when a burst was written with some strobes
zero.

A reset is three rules. ``rst_core_n`` asserted clears every lane. The
clk_fab side then sees it through its synchronizer: the queues, the regions
and the count of B responses waiting to become ``mdone_valid`` clear, every
response still owed is counted for dropping, and the W beats still owed for
an issued AW are sent with ``axi_wstrb`` zero. Release comes last, and the
clk_fab side issues no new AR or AW until every dropped response has
arrived. Between the assertion and the clk_fab side seeing it, that side
goes on issuing from its queues and taking responses. ``rst_fab_n`` asserted
clears the clk_fab side and the memory's open transactions, and a field
with a write in flight becomes torn. clk_core then raises ``mflush``: the
queues and regions clear, and each lane drops its request and partial burst,
resets its return space and forgets the field it was writing. ``mflush``
falls after the release once the queues and regions are empty.

Checks
~~~~~~

================================================== =========================================
Message (rule or property)                         Meaning
================================================== =========================================
return beat with no read outstanding               ownership of return beats
return beat of another request                     data: tag and beat index
read data differs from the last completed write    read-after-write
mdone with no write outstanding                    ownership of ``mdone_valid``
mdone of another write                             order of ``mdone_valid``
R beat into a full return region                   return space
return space covers the return region (invariant)  the lane's count covers region and owed
                                                   beats
R beat with no read owed, B response with no       unexpected response at the clk_fab side
write owed
AW issued before all its beats are in the write    write data before AW
region, W beat taken from another burst
W beat of another burst, WLAST out of place        W order and ``axi_wlast``
deadlock (a stuck state other than "every request  progress
completed")
================================================== =========================================

Progress is checked in runs with three requests per lane. Every path then
ends, so a state with no rule enabled that is not the idle end state is a
deadlock. A run with a reset budget could escape a deadlock through the
reset, so progress is checked in three runs: no reset, one ``rst_core_n``
and one ``rst_fab_n``. States before the reset are covered by the run
without one.

Pipeline model
--------------

One rule firing is one clk_core edge, and every register takes its next
value from the values before the edge. The inputs of a cycle are chosen
freely: the request lane 0 makes (a read of 1 or 2 beats, a write burst of 1
or 2 beats, or the request of a burst whose beats are in), a one-beat read
of lane 1, one R beat written into either return region by clk_fab, one
write beat of lane 0 sent on AXI, and the synchronized ``rst_fab_n`` rising
or falling. The return region holds 2 beats and the write region 2 beats.

================================= ================================================
Register                          Contents
================================= ================================================
lane ``mreq`` output              valid, write, beats
lane ``mwr`` output               valid
lane input registers              ``mreq_ready``, ``mwr_ready``, ``mflush``,
                                  ``mret_valid``
lane return space                 0 to 2
strip input registers             copy of ``mreq``, copy of ``mwr`` with the
                                  ready of that cycle
strip output registers            ``mreq_ready``, ``mwr_ready``
write bus                         one strip stage, then the buffer write
                                  (``WRITE_STAGES`` adds registers)
region counts                     read beats owed and held, write beats
                                  written and claimed
return bus                        buffer read data, output register, two strip
                                  stages, then the lane input register
arbiters                          round-robin turn, hold-off count per lane
``mflush``                        the synchronized reset and the port register
================================= ================================================

The arbiter reads the strip copy of ``mreq``, which is one cycle late. A
read is accepted at once. A write is accepted when the written beats not
yet claimed cover it. A write beat is granted while the region has room for
it and for every beat granted and not yet written. ``mret_pull`` is high in
every cycle.

The checks are a request or beat taken twice at the port, a request
accepted after the lane dropped it, a ready with nothing presented, a write
accepted before all its beats are in, a write region or return region
written when full, a return beat with no read outstanding, and the
invariant that the return space, the reserved, owed and held beats and the
beats on the bus add up to the region size. Progress is the liveness
property that every state can reach one with no request, burst or beat
outstanding anywhere. It is checked in the run without ``mflush``, because a
flush ends every request.

Decisions
---------

The interface reference leaves these points open. The models take the
choice given here.

- A lane reserves the beats of a read when it presents it on ``mreq``, and
  compares the space register of the cycle with the burst, without the beat
  freed in the same cycle. A beat received and a reservation in one cycle
  both apply (space + 1 - beats).
- The ready of ``mreq`` and ``mwr`` is registered on both sides, so the
  lane's output still shows an accepted request or beat in the cycle after
  the ready. The arbiter ignores a lane for three cycles after it accepts
  its request or grants its beat (``REQUEST_HOLD`` and ``BEAT_HOLD``).
- ``mflush`` is high for at least four clk_core cycles (``FLUSH_CYCLES``).
  The lane drops its request in the cycle after it samples ``mflush``.
- The count of B responses waiting to become ``mdone_valid`` clears with
  ``rst_core_n``. The responses owed include every AR and AW asserted on the
  port, accepted or not.
- The clk_fab side issues no AR or AW of any lane until every response owed
  from before ``rst_core_n`` has arrived.
- The clk_fab side writes R beats into the return region without a check
  of its own. The lane's count keeps the region from overflowing.
- After ``rst_core_n`` every ring buffer is incomplete, so a field is
  written again before it is read back.
- A lane never writes a field while it reads it. The ring of four field
  buffers provides this, and the model assumes it.

Results
-------

Figures are from one ``make model`` run on this machine, with the models
as committed.

All 25 runs ended as expected (``model: 25 passed, 0 failed``). The
broken variants listed under "Broken variants" stopped within 159 s.
Seconds are the checker's own figure.

============================ ============================================ ============================================== ========== =======
Run                          Settings                                     Outcome                                        States     Seconds
============================ ============================================ ============================================== ========== =======
protocol                     CORE_RESETS=1 FAB_RESETS=1, no request limit no error                                       19,087,222 222
protocol_progress            REQUESTS=3, no reset                         no error                                       837,146    8
protocol_progress_core_reset REQUESTS=3, one rst_core_n                   no error                                       1,324,226  12
protocol_progress_fab_reset  REQUESTS=3, one rst_fab_n                    no error                                       2,273,702  24
pipeline                     one mflush                                   no error                                       1,095,841  165
pipeline_progress            no mflush, with the liveness property        no error                                       359,353    160
pipeline_deep_write_bus      WRITE_STAGES=2                               no error                                       1,520,845  227
pipeline_no_request_hold     REQUEST_HOLD=0                               return space is conserved                      414        0
pipeline_short_request_hold  REQUEST_HOLD=2                               request accepted that the lane no longer holds 3,748      0
pipeline_no_beat_hold        BEAT_HOLD=0                                  write beat taken twice                         3,110      0
pipeline_short_beat_hold     BEAT_HOLD=2                                  mwr_ready with no beat                         89,128     8
pipeline_short_flush         FLUSH_CYCLES=3                               request accepted that the lane no longer holds 1,050      0
============================ ============================================ ============================================== ========== =======

Counterexamples on the protocol as written
------------------------------------------

The interface reference states no hold-off after a ready and no shortest
``mflush``. With ``REQUEST_HOLD``, ``BEAT_HOLD`` or ``FLUSH_CYCLES`` below
the values above, the pipeline model fails as follows. Each case becomes a
top bench test with the check named.

**Request accepted twice** (``pipeline_no_request_hold``). From idle, lane 1
presents a one-beat read in cycle 1. The strip register shows it in cycle 2
and the arbiter accepts it. In cycle 3 the strip register still shows the
same request, because the lane has not yet seen the ready, and the arbiter
accepts it again. Two beats are owed against one reserved. With a hold-off
of two cycles (``pipeline_short_request_hold``) the arbiter accepts the copy
of the cycle after the ready, when the lane has already dropped the request,
and ``mreq_ready`` meets an empty port. Test: one-beat read alone on one
lane from idle, and back-to-back reads on one lane. Check:
``mreq_single_accept`` (one ``mreq_ready`` per request at the lane port, and
never in the cycle after a ``mreq_ready``).

**Write beat taken twice** (``pipeline_no_beat_hold``). From idle, lane 0
starts a one-beat write burst. The beat is granted, and in the next cycle
its copy in the strip register is granted again, so the region counts two
beats of a one-beat burst. With a hold-off of two cycles
(``pipeline_short_beat_hold``) the second ready meets a lane that has no
beat left. Test: one-beat and two-beat write bursts alone on one lane.
Check: ``mwr_single_accept`` (the beats entering a lane's write region
match the beats the lane sent, one for one).

**Request accepted after mflush** (``pipeline_short_flush``). Lane 0
presents a read in the cycle the synchronized ``rst_fab_n`` rises. With
``mflush`` high for three cycles, the lane has dropped the read, but the
strip register still holds it when the arbiter resumes, and the arbiter
accepts it. Test: ``rst_fab_n`` at its minimum length, released in each of
the cycles around a lane's request. Check: ``mflush_request_drop`` (no
``mreq_ready`` or ``mwr_ready`` for a request or beat presented before
``mflush`` rose, and ``mflush`` high for at least four clk_core cycles).

The message model found no counterexample on the protocol with the
decisions above.

Reset cases modelled
--------------------

These cases pass and become top bench tests.

========================================== ====================================================
Case                                       Check
========================================== ====================================================
``rst_core_n`` alone while a write burst   ``axi_w_complete``: each AW gets exactly its beats,
has its AW issued and part of its W beats  the rest with ``axi_wstrb`` zero and ``axi_wlast``
sent                                       on the last; ``axi_address_hold``: AR and AW held
                                           until accepted
Responses arriving after ``rst_core_n`` is ``late_response_drop``: R and B of earlier requests
released                                   never reach a lane, and no AR or AW is issued
                                           before they have all arrived
``rst_core_n`` with B responses not yet    ``mdone_order``: each ``mdone_valid`` matches the
sent as ``mdone_valid``                    lane's oldest accepted write since its last reset
``rst_fab_n`` with ``mflush``, requests in ``mflush_request_drop`` and ``return_space``: no
the queues and beats in the regions        beat, ``mdone_valid`` or ready while ``mflush`` is
                                           high, and regions empty when it falls
A read waiting for return space with a     ``return_space``: return beats never exceed the
write of the same lane behind it on        lane's reservations, and a watchdog on every
``mreq``                                   accepted request
Field read back after its writes           ``read_after_write``: read data equals the last
                                           write with ``mdone_valid``
========================================== ====================================================

Broken variants
---------------

Each variant below breaks one rule on purpose and must stop on its message.

======================================= ========================================= =====================================================
Run                                     Broken rule                               Stops on
======================================= ========================================= =====================================================
``protocol_no_space_check``             lane presents reads without space         R beat into a full return region
``protocol_early_read``                 lane reads a field with writes in flight  read data differs from the last completed write
``protocol_no_response_drop``           responses owed at ``rst_core_n`` are      return space covers the return region
                                        delivered
``protocol_no_w_completion``            W beats owed at ``rst_core_n`` are not    deadlock
                                        sent
``protocol_drop_held_address``          AR and AW withdrawn at ``rst_core_n``     deadlock
``protocol_flush_keeps_queues``         ``mflush`` leaves the request queues      return space covers the return region
``protocol_no_mdone_clear``             B count survives ``rst_core_n``           mdone with no write outstanding
``protocol_return_misroute``            return beat sent to the other lane        return beat with no read outstanding
``pipeline_no_space_check``             lane presents reads without space         out-of-range value of the lane's space count
``pipeline_credit_overwrite``           reservation overwrites a freed beat       return space is conserved
``pipeline_no_beat_check``              write accepted without its beats, with    write accepted before all its beats are in
                                        two more write bus registers
``pipeline_no_inflight_count``          beat grant ignores beats in flight, with  write beat into a full write region
                                        two more write bus registers
``pipeline_beat_check_off_by_one``      write accepted only with one beat more    liveness: every request completes
                                        than the burst
======================================= ========================================= =====================================================

With the write bus as modelled (one strip stage after the strip register),
the last beat of a burst always reaches the region one cycle before its
request reaches the arbiter, and the hold-off leaves no beat in flight at a
grant. The beat check and the in-flight count then never decide, so their
variants fail only with two more write bus registers
(``pipeline_deep_write_bus`` passes with them).

These checks were not seen failing on any variant: return beat of another
request, mdone of another write, R beat with no read owed, B response with
no write owed, AW issued before all its beats are in the write region, W
beat taken from another burst, W beat of another burst, WLAST out of place,
request accepted twice, and, in the pipeline model, R beat into a full
return region and return beat with no read outstanding. In the pipeline
model the R beats come at most one per cycle over both lanes, the rate at
which the return bus drains them, so the return region cannot fill there.

Left out
--------

- More than two lanes, bursts over two beats and regions over two beats.
  The 64-beat and 32-beat regions and 16-beat bursts are not modelled.
- Writes of lane 1, so W data of two lanes never interleave in the AXI
  write order.
- ``rst_core_n`` and ``rst_fab_n`` overlapping, and more than one reset of
  each kind in a run. ``rst_vin_n`` and ``rst_apb_n`` do not touch this
  protocol.
- The Gray pointers and synchronizers of the two-clock buffers. The message
  model takes each crossing as one step, and the pipeline model takes the
  clk_fab side as free inputs.
- ``mret_pull`` low, and the six cycles of beats after it falls.
- The lane's read and write clients, the field ring and the overrun check.
  A field is one value, and a lane never writes a field it is reading.
- Progress under fairness. Progress in the message model is checked only
  with three requests per lane, and in the pipeline model as reachability
  of the idle state.
- AXI error responses, which complete like OKAY.
