module ids_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [2:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  output logic         arready,
  output logic [2:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [127:0] POISON = {8{16'hDEAD}};
  localparam logic [127:0] STALE = {8{16'h57A1}};
  localparam logic [19:0] MARKER_PIXEL = {10'h2B5, 10'h14A};
  localparam logic [127:0] MARKER = {2{4'h0, {3{MARKER_PIXEL}}}};

  typedef struct {
    logic [35:0] addr;
    int          beats;
    int          sent;
    int          epoch;
    longint      ready_at;
  } read_burst_t;

  typedef struct {
    logic [35:0] addr;
    int          beats;
    logic [2:0]  id;
  } write_burst_t;

  typedef struct {
    logic [2:0] id;
    longint     ready_at;
  } response_t;

  // knobs, in percent and clk_fab cycles
  int ar_ready_pct = 80;
  int aw_ready_pct = 80;
  int w_ready_pct = 80;
  int read_latency = 40;
  int write_latency = 40;
  int error_lane = -1;
  int read_error_lane = -1;
  int exokay_lane = -1;
  bit read_stalled = 0;
  bit w_stop_first = 0;
  bit w_stopped = 0;
  bit yc_marker = 0;
  logic [3:0] expect_cache = 4'h3;
  logic [2:0] expect_prot = 3'h0;

  logic [127:0] mem [logic [35:0]];
  longint cycle;
  int errors;
  int epoch;
  int zero_strobe_beats;
  int stale_read_beats;
  int marker_beats [8];
  longint read_beats;
  longint write_beats;

  read_burst_t reads [8][$];
  int read_owed [8];
  write_burst_t writes [$];
  logic [144:0] w_queue [$];
  int w_count;
  logic [15:0] w_strobe;
  response_t responses [$];

  bit ar_held;
  logic [54:0] ar_payload;
  bit aw_held;
  logic [54:0] aw_payload;
  bit w_held;
  logic [144:0] w_payload;
  bit r_held;
  bit b_held;

  initial begin
    void'($value$plusargs("ar_ready_pct=%d", ar_ready_pct));
    void'($value$plusargs("aw_ready_pct=%d", aw_ready_pct));
    void'($value$plusargs("w_ready_pct=%d", w_ready_pct));
    void'($value$plusargs("axi_read_latency=%d", read_latency));
    void'($value$plusargs("axi_write_latency=%d", write_latency));
    void'($value$plusargs("error_lane=%d", error_lane));
    void'($value$plusargs("read_error_lane=%d", read_error_lane));
    void'($value$plusargs("exokay_lane=%d", exokay_lane));
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    cycle = 0;
    errors = 0;
    epoch = 0;
    zero_strobe_beats = 0;
    stale_read_beats = 0;
    foreach (marker_beats[id]) marker_beats[id] = 0;
    read_beats = 0;
    write_beats = 0;
    clear_traffic();
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL axi at clk_fab cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [127:0] read_beat(input logic [35:0] addr);
    if (mem.exists(addr)) return mem[addr];
    return POISON;
  endfunction

  function automatic void write_beat(input logic [35:0] addr, input logic [127:0] data,
                                     input logic [15:0] strobe);
    logic [127:0] old;
    old = read_beat(addr);
    for (int index = 0; index < 16; index++)
      if (strobe[index]) old[8 * index +: 8] = data[8 * index +: 8];
    mem[addr] = old;
  endfunction

  function automatic void clear_memory();
    mem.delete();
  endfunction

  function automatic void clear_traffic();
    foreach (reads[id]) reads[id].delete();
    foreach (read_owed[id]) read_owed[id] = 0;
    writes.delete();
    w_queue.delete();
    responses.delete();
    w_count = 0;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
    r_held = 0;
    b_held = 0;
  endfunction

  function automatic bit first_beat_waiting();
    return wvalid && !wready && wstrb != 16'h0 && writes.size() > 0 && w_queue.size() == 0 && w_count == 0;
  endfunction

  // requests issued before this call get stale data
  function automatic void new_epoch();
    epoch++;
  endfunction

  function automatic void check_address(input string channel, input logic [39:0] addr, input logic [7:0] len,
                                        input logic [2:0] size, input logic [1:0] burst,
                                        input logic [3:0] cache, input logic [2:0] prot);
    if (size != 3'd4) fail($sformatf("%s size %0d", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst type %0d", channel, burst));
    if (len > 8'd15) fail($sformatf("%s of %0d beats", channel, len + 1));
    if (addr[3:0] != 4'h0) fail($sformatf("%s address 0x%010h not 16-byte aligned", channel, addr));
    if (32'(addr[11:0]) + 16 * (32'(len) + 1) > 4096)
      fail($sformatf("%s at 0x%010h of %0d beats crosses 4 KiB", channel, addr, len + 1));
    if (cache != expect_cache || prot != expect_prot)
      fail($sformatf("%s cache %0h prot %0h, AXI_ATTR gives %0h %0h", channel, cache, prot, expect_cache,
                     expect_prot));
  endfunction

  always @(posedge clk) begin
    int chosen;
    int candidates [$];
    cycle++;

    if (!rst_n) begin
      clear_traffic();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin

      // address channels hold their payload until accepted
      if (ar_held && (!arvalid || {arid, araddr, arlen, arcache} != ar_payload))
        fail("AR dropped or changed before arready");
      ar_held = arvalid && !arready;
      ar_payload = {arid, araddr, arlen, arcache};
      if (aw_held && (!awvalid || {awid, awaddr, awlen, awcache} != aw_payload))
        fail("AW dropped or changed before awready");
      aw_held = awvalid && !awready;
      aw_payload = {awid, awaddr, awlen, awcache};

      // a held beat keeps its payload, strobe included, until accepted
      if (w_held && (!wvalid || {wlast, wstrb, wdata} != w_payload))
        fail($sformatf("W dropped or changed before wready: valid %0d, last %0d from %0d, strobe %04h from %04h, %s",
                       wvalid, wlast, w_payload[144], wstrb, w_payload[143:128],
                       wdata == w_payload[127:0] ? "data held" : "data changed"));
      w_held = wvalid && !wready;
      w_payload = {wlast, wstrb, wdata};

      if (arvalid && arready) begin
        read_burst_t burst;
        check_address("AR", araddr, arlen, arsize, arburst, arcache, arprot);
        burst.addr = araddr[39:4];
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.epoch = epoch;
        burst.ready_at = cycle + longint'($urandom_range(read_latency));
        reads[arid].push_back(burst);

        // a lane reserves its 64-beat return region before it reads
        read_owed[arid] += burst.beats;
        if (read_owed[arid] > 64) fail($sformatf("%0d read beats owed to ID %0d", read_owed[arid], arid));
      end

      if (awvalid && awready) begin
        write_burst_t burst;
        check_address("AW", awaddr, awlen, awsize, awburst, awcache, awprot);
        burst.addr = awaddr[39:4];
        burst.beats = int'(awlen) + 1;
        burst.id = awid;
        writes.push_back(burst);
      end

      // W beats follow the order of the write addresses and may come before them
      if (wvalid && wready) begin
        w_queue.push_back({wlast, wstrb, wdata});
        if (w_queue.size() > 64) fail("more than 64 W beats ahead of their write address");
      end
      while (writes.size() > 0 && w_queue.size() > 0) begin
        logic [144:0] beat;
        beat = w_queue.pop_front();
        if (w_count == 0) w_strobe = beat[143:128];
        else if (beat[143:128] != w_strobe && beat[143:128] != 16'h0000)
          fail($sformatf("WSTRB %04h changed within a burst from %04h", beat[143:128], w_strobe));
        if (beat[143:128] == 16'h0000) zero_strobe_beats++;
        else if (beat[143:128] != 16'hFFFF && beat[143:128] != 16'h00FF && beat[143:128] != 16'hFF00)
          fail($sformatf("WSTRB %04h is not a lane strobe pattern", beat[143:128]));
        write_beat(writes[0].addr + 36'(w_count), beat[127:0], beat[143:128]);
        write_beats++;
        w_count++;
        if (beat[144] != (w_count == writes[0].beats))
          fail($sformatf("WLAST %0d on beat %0d of %0d", beat[144], w_count, writes[0].beats));
        if (w_count == writes[0].beats) begin
          response_t response;
          response.id = writes[0].id;
          response.ready_at = cycle + longint'($urandom_range(write_latency));
          responses.push_back(response);
          void'(writes.pop_front());
          w_count = 0;
        end
      end

      // write responses in order
      if (b_held && !bvalid) b_held = 0;
      if (bvalid && bready) begin
        bvalid <= 0;
      end else if (!bvalid && responses.size() > 0 && responses[0].ready_at <= cycle) begin
        response_t response;
        response = responses.pop_front();
        bvalid <= 1;
        bid <= response.id;
        bresp <= int'(response.id) == error_lane ? 2'b10 : int'(response.id) == exokay_lane ? 2'b01 : 2'b00;
      end

      // read data, beats of different IDs interleaved at random
      if (rvalid && rready) begin
        rvalid <= 0;
      end
      if (!rvalid || rready) begin
        candidates.delete();
        foreach (reads[id]) if (reads[id].size() > 0 && reads[id][0].ready_at <= cycle) candidates.push_back(id);
        if (candidates.size() > 0 && !read_stalled && $urandom_range(99) < 85) begin
          chosen = candidates[$urandom_range(candidates.size() - 1)];
          rvalid <= 1;
          rid <= 3'(chosen);
          rresp <= chosen == read_error_lane ? 2'b11 : chosen == exokay_lane ? 2'b01 : 2'b00;
          if (reads[chosen][0].epoch != epoch) begin
            rdata <= STALE;
            stale_read_beats++;
          end else if (yc_marker && reads[chosen][0].addr[17:16] != 2'b11) begin
            rdata <= MARKER;
            marker_beats[chosen]++;
          end else begin
            rdata <= read_beat(reads[chosen][0].addr + 36'(reads[chosen][0].sent));
          end
          read_beats++;
          read_owed[chosen]--;
          reads[chosen][0].sent++;
          rlast <= reads[chosen][0].sent == reads[chosen][0].beats;
          if (reads[chosen][0].sent == reads[chosen][0].beats) void'(reads[chosen].pop_front());
        end
      end

      // with w_stop_first, WREADY stays low from the first time the first beat of a burst
      // whose address was taken is shown and left waiting
      if (w_stop_first && first_beat_waiting()) w_stopped = 1;

      arready <= $urandom_range(99) < ar_ready_pct;
      awready <= $urandom_range(99) < aw_ready_pct;
      wready <= !w_stopped && $urandom_range(99) < w_ready_pct;
    end
  end

endmodule
