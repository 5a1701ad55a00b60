Interfaces
==========

Cuneo-IDS has two levels. ``ids_top`` is the die and holds eight copies of
the hardened partition ``ids_lane``. Every port is active high unless its
name ends in ``_n``. Buses are little endian (bit 0 is the least significant
bit).

Top-level ports
---------------

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
clk_core       in    1        Core clock, 1.485 GHz. Enters at the SW corner.
clk_fab        in    1        AXI clock, 1.0 GHz. North edge.
pclk           in    1        APB clock, 100 MHz. East edge.
scan_clk       in    1        Test clock, 100 MHz. East edge.
vinN_clk       in    1        Video clock of lane N (N = 0 to 7), 74.25 or
                              74.176 MHz. South edge under lane N.
rst_core_n     in    1        clk_core domain reset.
rst_fab_n      in    1        clk_fab domain reset, shared with the
                              interconnect's AXI port.
rst_apb_n      in    1        pclk domain reset.
rst_vinN_n     in    1        vinN_clk domain reset of lane N.
============== ===== ======== ===============================================

Video
~~~~~

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
vinN_data      in    20       SDI stream of lane N on vinN_clk. Bits 19:10
                              carry luma (Y), bits 9:0 carry chroma (Cb and
                              Cr alternating, Cb first after SAV).
============== ===== ======== ===============================================

AXI4 master (clk_fab)
~~~~~~~~~~~~~~~~~~~~~

The master issues INCR bursts of 1 to 16 beats of 16 bytes
(``axi_awsize`` and ``axi_arsize`` are 4). The transfer ID is the lane
number. Bursts never cross a 4 KiB boundary. Read data of one ID returns in
order and write responses of one ID return in order, as AXI4 requires.

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
axi_awid       out   3        Write ID (lane).
axi_awaddr     out   40       Write byte address, 16-byte aligned.
axi_awlen      out   8        Beats minus one (0 to 15).
axi_awsize     out   3        Always 4.
axi_awburst    out   2        Always 1 (INCR).
axi_awcache    out   4        From AXI_ATTR.
axi_awprot     out   3        From AXI_ATTR.
axi_awvalid    out   1
axi_awready    in    1
axi_wdata      out   128
axi_wstrb      out   16       Byte enables. Constant over a burst that is
                              not cut (below).
axi_wlast      out   1
axi_wvalid     out   1
axi_wready     in    1
axi_bid        in    3
axi_bresp      in    2        Any value is taken as a completion. SLVERR and
                              DECERR set the lane's bit in IRQ_STATUS.
axi_bvalid     in    1
axi_bready     out   1
axi_arid       out   3        Read ID (lane).
axi_araddr     out   40
axi_arlen      out   8
axi_arsize     out   3        Always 4.
axi_arburst    out   2        Always 1 (INCR).
axi_arcache    out   4        From AXI_ATTR.
axi_arprot     out   3        From AXI_ATTR.
axi_arvalid    out   1
axi_arready    in    1
axi_rid        in    3
axi_rdata      in    128
axi_rresp      in    2        Error responses are treated as for axi_bresp.
axi_rlast      in    1        Not read. Each lane's read counts its own beats.
axi_rvalid     in    1
axi_rready     out   1
============== ===== ======== ===============================================

Once ``axi_awvalid`` or ``axi_arvalid`` is asserted it is held, with its
payload, until accepted, whatever reset other than ``rst_fab_n`` is
asserted. Every burst whose address has been accepted is completed with
all its W beats and ``axi_wlast``. A W beat keeps the ``axi_wstrb`` it is
shown with until it is accepted. Beats shown after ``rst_core_n`` has cut off
the burst's data carry ``axi_wstrb`` of zero.

APB slave (pclk)
~~~~~~~~~~~~~~~~

APB3 with wait states. The register map is below.

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
apb_psel       in    1
apb_penable    in    1
apb_pwrite     in    1
apb_paddr      in    16       Byte address. Bits 1:0 are ignored.
apb_pwdata     in    32
apb_prdata     out   32
apb_pready     out   1
apb_pslverr    out   1
apb_irq        out   1        Level. OR of the enabled bits of IRQ_STATUS.
============== ===== ======== ===============================================

Test
~~~~

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
scan_mode      in    1        1 in shift mode: every register runs on
                              scan_clk, resets are held released and SRAM
                              writes are blocked.
scan_en        in    1        Scan shift enable.
scan_in        in    72       Chain inputs. Chains 8N to 8N+7 belong to lane
                              N, chains 64 to 71 to the top.
scan_out       out   72       Chain outputs, numbered as scan_in.
============== ===== ======== ===============================================

Lane ports
----------

Every lane port is registered inside the lane, and every top register that
faces a lane stands in the strip above that lane. "Registered" means the
signal goes straight to or from a flip-flop at the lane edge.

============== ===== ======== ===============================================
Port           Dir   Width    Description
============== ===== ======== ===============================================
clk_core       in    1        Core clock. Also the test clock in shift mode.
vin_clk        in    1        Video clock.
rst_core_n     in    1        clk_core domain reset.
rst_vin_n      in    1        vin_clk domain reset.
vin_data       in    20       SDI stream, as vinN_data.
mreq_valid     out   1        Memory request.
mreq_ready     in    1        Request accepted in this cycle.
mreq_write     out   1        1 for a write burst, 0 for a read burst.
mreq_addr      out   36       Beat address (byte address bits 39:4).
mreq_beats     out   4        Beats minus one.
mreq_strb      out   2        Writes: bit 0 enables bytes 7:0 of every beat,
                              bit 1 bytes 15:8. Reads: 0.
mret_pull      out   1        The lane can take read-return beats.
mret_valid     in    1        Read-return beat for this lane.
mret_data      in    128
mwr_valid      out   1        Write beat.
mwr_ready      in    1        Beat accepted in this cycle.
mwr_data       out   128
mwr_last       out   1        Last beat of a burst.
mdone_valid    in    1        One pulse per completed write burst, in the
                              order the bursts were requested.
mflush         in    1        Held high by the top while its clk_fab side is
                              in reset or recovering from it.
csr_valid      in    1        One-cycle register access request.
csr_write      in    1
csr_addr       in    8        Register word address.
csr_wdata      in    32
csr_rvalid     out   1        One-cycle completion of every access, read or
                              write.
csr_rdata      out   32       Read data, valid with csr_rvalid.
scan_mode      in    1
scan_en        in    1
scan_in        in    8
scan_out       out   8
============== ===== ======== ===============================================

Memory request protocol
~~~~~~~~~~~~~~~~~~~~~~~

A lane has at most one request on ``mreq`` at a time and holds it, unchanged,
until ``mreq_ready``. The top accepts at most one request from all lanes in
a cycle, round robin over the requesting lanes.

Every lane port is registered at both ends, so ``mreq`` and ``mwr`` use a
registered handshake. ``mreq_ready`` (``mwr_ready``) is a one-cycle pulse
that marks the transfer of the request (beat) on the port in that cycle.
The top ignores ``mreq_valid`` (``mwr_valid``) in the cycle of the pulse and
in the next one, and the lane shows its next request (beat), or none, from
the second cycle after the pulse.

Reads. Each lane owns a 64-beat return region in the top. The lane keeps its
own count of free return space: a request reserves ``mreq_beats + 1`` beats
in the cycle it is first shown, and each beat received on ``mret_valid``
frees one; a beat and a reservation in one cycle both apply. A lane presents a read
only when the count covers it, so a read at the head of ``mreq`` is never
refused for lack of space, and the top accepts it without looking at the
region. While ``mret_pull`` is high the top sends the lane's beats in the
order the reads were accepted, at most one per cycle over all lanes. A beat
can arrive up to six cycles after ``mret_pull`` falls, and the lane must take
it.

Writes. A lane sends all beats of a burst on ``mwr`` before it presents the
burst's request, and sends no beat of a later burst until that request is
accepted. The top grants ``mwr_ready`` to one lane per cycle, only while that
lane's 32-beat write region has space. The top accepts a write request once
all its beats have reached the region. ``mdone_valid`` pulses once for each
write burst after its AXI write response.

The order between a lane's reads and writes is free. A field buffer is read
back only after every write burst of it has had its ``mdone_valid``.

While ``mflush`` is high the top accepts nothing from the lane, sends no
return beat and no ``mdone_valid``. ``mflush`` stays high for at least 4
clk_core cycles, and the top never accepts a request, or grants a beat,
that the lane was showing when ``mflush`` rose. The lane lowers ``mreq_valid``
and ``mwr_valid`` from the second clk_core cycle after ``mflush`` rises at its
port. It drops its partial bursts and pending requests, resets its
return-space and write-completion counts, and marks the fields in progress
as failed. The top raises ``mflush`` at the
lane port two clk_core cycles after it sees ``rst_fab_n`` asserted and lowers it only
after the clk_fab side has left reset and every queue and buffer region of
the lane is empty.

Register access protocol
~~~~~~~~~~~~~~~~~~~~~~~~

The top sends at most one access at a time to a lane and waits for
``csr_rvalid``. The lane answers every access within 4 cycles. An access to
an undefined address completes with read data 0 and no effect.

Register map
------------

Top registers
~~~~~~~~~~~~~

Addresses are byte offsets on APB. Global registers are in the pclk domain.
An access to an address outside this map completes with PSLVERR. Bits above
a register's fields read as 0 and are ignored on write.

=========== =============== ==== ============================================
Offset      Name            Acc  Description
=========== =============== ==== ============================================
0x0000      VERSION         RO   0x1D50_0100.
0x0004      LANE_ENABLE     RW   Bit N enables lane N's memory traffic.
                                 Reset 0.
0x0008      AXI_ATTR        RW   Bits 3:0 AxCACHE, bits 6:4 AxPROT.
                                 Reset 0x0000_0003.
0x000C      IRQ_STATUS      W1C  Bit N: lane N finished or failed a field.
                                 Bit 8+N: an AXI error response for lane N.
                                 A bit set in the cycle of its clear stays
                                 set.
0x0010      IRQ_ENABLE      RW   Enables for IRQ_STATUS. Reset 0.
0x1000 +    LANE_REG        RW   Lane N's register at word address A
0x400*N +                        (N = 0 to 7, A = 0 to 255), reached through
4*A                              the csr bridge.
=========== =============== ==== ============================================

A lane access takes a request/acknowledge crossing into clk_core and back.
An access to a lane whose clk_core side is in reset (``rst_core_n``
asserted, or its release not yet seen in pclk) completes at once with
PSLVERR and read data 0, and reaches no lane. A write to a lane register
changes nothing in the pclk domain.

Lane registers
~~~~~~~~~~~~~~

Word addresses on the csr bus. Registers marked S are shadowed: a write
goes to the shadow copy, and all shadow copies are copied to the working set
at the first field start after CTRL.COMMIT is written with 1. Reset values
apply to both copies.

====== =============== ==== = ================================================
Addr   Name            Acc  S Description
====== =============== ==== = ================================================
0x00   CTRL            RW     Bit 0 ENABLE (reset 0). Writing 1 to bit 1
                              COMMIT requests a commit; bit 1 reads as 0.
0x01   STATUS          RO     Bit 0 COMMIT_PENDING. Bit 1 LAST_FAILED: the
                              last field ended failed. Bit 2 TILE: the tile
                              buffer last completed. Bit 3 BUSY: a rebuild
                              is running. Bits 15:8 fields completed, bits
                              23:16 fields failed (both wrap, cleared by
                              rst_core_n).
0x02   SEARCH_MAX      RW     Longest block search in cycles since it was
                              last written, bits 11:0. Any write clears it.
                              Reset 0.
0x03   IN_WIDTH        RW   S Active pixels per line, bits 10:0, multiple of
                              8, 64 to 1920. Reset 1920.
0x04   IN_LINES        RW   S Active lines per field, bits 9:0, multiple of
                              4, 8 to 540. Reset 540.
0x05   OUT_WIDTH       RW   S Output pixels per line, bits 9:0, even, 2 to
                              960. Reset 960.
0x06   OUT_LINES       RW   S Output lines, bits 9:0, 1 to 540. Reset 540.
0x07   H_STEP          RW   S Input pixels per output pixel, unsigned
                              4.12, at least 0x2000. Reset 0x2000.
0x08   V_STEP          RW   S Frame lines per output line, unsigned 4.12,
                              at least 0x2000. Reset 0x2000.
0x09   RING_BASE       RW   S Byte address bits 39:24 of the field ring.
                              Reset 0.
0x0A   TILE_BASE0      RW   S Byte address bits 39:12 of tile buffer 0.
                              Reset 0.
0x0B   TILE_BASE1      RW   S Byte address bits 39:12 of tile buffer 1.
                              Reset 0.
0x0C   TILE_STRIDE     RW   S Beats from one output line to the next,
                              bits 11:0, at least ceil(OUT_WIDTH / 6).
                              Reset 160.
0x0D   POOR_SAD        RW   S Poor-match threshold, bits 12:0. Reset 1024.
0x0E   FIELD_INFO      RO     Bits 7:0 sequence number of the last field
                              captured, bit 8 its parity (1 = bottom).
                              Reset 0.
0x20   HCOEF           RW   S Horizontal phase p (0 to 15), word 0x20 +
                              2p + k (k = 0 or 1) holds taps 4k to 4k+3 in
                              bytes 0 to 3, each signed 8 bit. Reset: phase
                              0 is 0, 0, 0, 64, 0, 0, 0, 0 (tap 3 is the
                              centre), others as phase 0.
0x40   VCOEF           RW   S Vertical phase p, word 0x40 + p holds taps 0
                              to 3 in bytes 0 to 3, signed 8 bit. Reset 0,
                              64, 0, 0 for every phase (tap 1 is the
                              centre).
====== =============== ==== = ================================================

Reset of one domain
-------------------

Each reset is asserted asynchronously at its port and released through a
two-stage synchronizer in every domain that uses it. Every flip-flop that
needs a reset is cleared synchronously from that synchronizer, so the
minimum reset length is counted in cycles of the slowest clock involved.

========== ============ ======================================================
Reset      Min length   Effect
========== ============ ======================================================
rst_vin_n  8 vin_clk    Input formatter and the FIFO's write side clear. The
           and 8        FIFO's read side clears through a synchronized copy,
           clk_core     so both pointers clear together. The writer drops
                        input until the next field start and the field in
                        capture is marked failed.
rst_core_n 8 clk_core,  Every lane's clk_core logic, the arbiter, the
           8 clk_fab,   buses, the clk_core sides of every buffer, the
           8 pclk and   count of write responses not yet sent as
           8 vin_clk    ``mdone_valid`` and the csr bridge's clk_core side
                        clear, and every ring buffer becomes incomplete.
                        The clk_fab side finishes each issued AXI burst,
                        drops the responses still owed to earlier requests,
                        every AR and AW shown on the port included (counted
                        in clk_fab, so late responses are dropped after the
                        release too) and accepts no new request until they have
                        all arrived. The FIFO's vin side clears through a
                        synchronized copy. A pending APB access to a lane
                        completes with PSLVERR.
rst_fab_n  8 clk_fab    The AXI master, the request queues, the return
           and 8        reservations, the write counts and both buffers
           clk_core     clear. Each lane sees ``mflush`` and fails the
                        fields in progress.
rst_apb_n  8 pclk and   Global registers and the csr bridge's pclk side
           8 clk_core   clear. Lane registers keep their values. An access
                        in flight in clk_core completes there and its
                        answer is dropped. Handshake data registers have no
                        reset.
========== ============ ======================================================

In every case no port accepts a transfer while the logic behind it is in
reset, and an access in the first cycle after a reset ends is served
normally.

Order of competing requests
---------------------------

===================================== =======================================
Case                                  Outcome
===================================== =======================================
Several lanes request on mreq         Round robin, starting after the lane
                                      last accepted. One accept per cycle.
Several lanes pull return beats       Round robin over lanes that pull and
                                      have a beat. One beat per cycle.
Several lanes offer write beats       Round robin over lanes with region
                                      space. One beat per cycle.
Read and write queues both ready      Independent AR and AW channels; no
at the AXI master                     order between them.
Writer and tile writer in one lane    The writer first; the tile writer
                                      waits for the end of the writer's
                                      burst.
Window loader and field-n fetch       Alternate, starting with the loader.
CSR write during a field start        The field start uses the working set
                                      as it was before the cycle; the write
                                      goes to the shadow set. A shadow write
                                      in the cycle of a field start that
                                      takes a commit is not in the copy and
                                      waits for the next commit.
COMMIT in the cycle of a field start  The commit waits for the next field
                                      start.
Equal SADs                            The candidate with the smaller
                                      ``|dx| + |dy|`` wins, then the first in
                                      scan order.
APB access and lane reset             PSLVERR if the reset is seen first in
                                      pclk, otherwise served.
===================================== =======================================
