module ids_top_tb;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SEARCH_MAX = 8'h02;
  localparam logic [7:0] RING_BASE = 8'h09;
  localparam logic [7:0] TILE_BASE0 = 8'h0A;
  localparam logic [7:0] TILE_BASE1 = 8'h0B;
  localparam logic [7:0] TILE_STRIDE = 8'h0C;
  localparam logic [7:0] FIELD_INFO = 8'h0E;
  localparam logic [15:0] VERSION = 16'h0000;
  localparam logic [15:0] LANE_ENABLE = 16'h0004;
  localparam logic [15:0] AXI_ATTR = 16'h0008;
  localparam logic [15:0] IRQ_STATUS = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] BEYOND_LANES [14] = '{16'h3000, 16'h300C, 16'h3010, 16'h3434, 16'h3800, 16'h3BFC,
                                                 16'h3C34, 16'h3FFC, 16'h4000, 16'h4004, 16'h500C, 16'h8008,
                                                 16'hC010, 16'hFFFC};
  localparam int SEARCH_LIMIT = 560;
  localparam int POLL_CYCLES = 264;

  // clocks
  real core_ns = 0.6734;
  real fab_ns = 1.0;
  real pclk_ns = 10.0;
  real vin_ns = 13.468;
  real scan_ns = 10.0;
  logic clk_core = 0;
  logic clk_fab = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic [7:0] vin_clk = '0;

  // the functional clocks stop low while clocks_held is set, for the scan capture
  bit clocks_held = 0;
  bit scan_clock_on = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    forever begin
      #(core_ns / 2.0);
      if (!clocks_held || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    void'($value$plusargs("fab_ns=%f", fab_ns));
    #(0.13);
    forever begin
      #(fab_ns / 2.0);
      if (!clocks_held || clk_fab) clk_fab = ~clk_fab;
    end
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    #(1.7);
    forever begin
      #(pclk_ns / 2.0);
      if (!clocks_held || pclk) pclk = ~pclk;
    end
  end

  initial begin
    void'($value$plusargs("scan_ns=%f", scan_ns));
    forever begin
      while (!scan_clock_on) @(posedge scan_clock_on);
      #(scan_ns / 2.0) scan_clk = 1;
      #(scan_ns / 2.0) scan_clk = 0;
    end
  end

  // odd lanes run at 74.176 MHz, even lanes at 74.25 MHz. With +vin_common every lane
  // takes one clock, which shares its edges and so shortens the fast runs.
  for (genvar n = 0; n < 8; n++) begin : gen_clock
    initial begin
      real period;
      bit common;
      void'($value$plusargs("vin_ns=%f", vin_ns));
      common = $test$plusargs("vin_common");
      period = n % 2 == 1 && !common ? vin_ns * 1.001 : vin_ns;
      #(common ? 0.29 : 0.29 + 0.83 * n);
      forever #(period / 2.0) vin_clk[n] = ~vin_clk[n];
    end
  end

  // dut
  logic         rst_core_n = 0;
  logic         rst_fab_n = 0;
  logic         rst_apb_n = 0;
  logic [7:0]   rst_vin_n = '0;
  logic [19:0]  vin_data [8];
  logic [2:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [2:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [71:0]  scan_out;

  ids_top dut (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .vin0_clk    (vin_clk[0]),
    .vin1_clk    (vin_clk[1]),
    .vin2_clk    (vin_clk[2]),
    .vin3_clk    (vin_clk[3]),
    .vin4_clk    (vin_clk[4]),
    .vin5_clk    (vin_clk[5]),
    .vin6_clk    (vin_clk[6]),
    .vin7_clk    (vin_clk[7]),
    .rst_core_n  (rst_core_n),
    .rst_fab_n   (rst_fab_n),
    .rst_apb_n   (rst_apb_n),
    .rst_vin0_n  (rst_vin_n[0]),
    .rst_vin1_n  (rst_vin_n[1]),
    .rst_vin2_n  (rst_vin_n[2]),
    .rst_vin3_n  (rst_vin_n[3]),
    .rst_vin4_n  (rst_vin_n[4]),
    .rst_vin5_n  (rst_vin_n[5]),
    .rst_vin6_n  (rst_vin_n[6]),
    .rst_vin7_n  (rst_vin_n[7]),
    .vin0_data   (vin_data[0]),
    .vin1_data   (vin_data[1]),
    .vin2_data   (vin_data[2]),
    .vin3_data   (vin_data[3]),
    .vin4_data   (vin_data[4]),
    .vin5_data   (vin_data[5]),
    .vin6_data   (vin_data[6]),
    .vin7_data   (vin_data[7]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (72'h0),
    .scan_out    (scan_out)
  );

  // scan_clk stands in for clk_fab during a scan capture, as it does in the design
  logic fab_clock;

  assign fab_clock = scan_mode ? scan_clk : clk_fab;

  ids_tb_axi_memory memory (
    .clk     (fab_clock),
    .rst_n   (rst_fab_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  ids_tb_case case_data ();

  // bench state
  string test = "workload";
  string case_name = "top";
  int parallel = 4;
  int seed = 1;
  int errors = 0;
  int checks = 0;
  int watchdog_us = 3000;
  logic [7:0] traffic = 8'h81;
  int words;
  int fields;
  int played_words;
  int rebuilds;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (at %0t)", message, $time);
    errors++;
  endfunction

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    $display("BENCH FAIL watchdog after %0d us in test %s", watchdog_us, test);
    $finish;
  end

  // video sources, one per lane, started and stopped through these variables
  bit play_go [8];
  bit play_halt [8];
  bit play_busy [8];
  int play_first [8];
  int play_count [8];
  int position [8];
  bit sources_loaded = 0;

  for (genvar n = 0; n < 8; n++) begin : gen_lane
    ids_tb_sdi_source source (
      .clk  (vin_clk[n]),
      .data (vin_data[n])
    );

    initial begin
      while (!sources_loaded) @(negedge vin_clk[n]);
      if (traffic[n]) source.load({case_data.folder, "/vin.hex"}, words);
      forever begin
        while (!play_go[n]) @(negedge vin_clk[n]);
        play_busy[n] = 1;
        play_go[n] = 0;
        source.play(play_first[n], play_count[n]);
        play_busy[n] = 0;
      end
    end

    initial forever begin
      while (!play_halt[n]) @(negedge vin_clk[n]);
      source.stop();
      play_halt[n] = 0;
    end

    always @(negedge vin_clk[n]) position[n] = source.position;
  end

  task automatic play(input int lane, input int first, input int count);
    play_first[lane] = first;
    play_count[lane] = count;
    position[lane] = first - 1;
    play_go[lane] = 1;
    while (!play_busy[lane]) @(negedge vin_clk[lane]);
  endtask

  task automatic stop(input int lane);
    if (!play_busy[lane]) return;
    play_halt[lane] = 1;
    while (play_busy[lane]) @(negedge vin_clk[lane]);
  endtask

  task automatic wait_word(input int lane, input int target);
    while (position[lane] < target) @(negedge vin_clk[lane]);
  endtask

  // apb signals change at the falling edge, and a monitor at the rising edge takes
  // the completion

  bit apb_busy = 0;
  bit apb_done = 0;
  logic [31:0] apb_answer;
  bit apb_error;
  logic apb_clock;

  // scan_clk stands in for pclk during the scan capture
  assign apb_clock = scan_mode ? scan_clk : pclk;

  always @(posedge apb_clock) begin
    if (apb_psel && apb_penable && apb_pready && !apb_done) begin
      apb_done = 1;
      apb_answer = apb_prdata;
      apb_error = apb_pslverr;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waited;
    while (apb_busy) @(negedge apb_clock);
    apb_busy = 1;
    @(negedge apb_clock);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_done = 0;
    @(negedge apb_clock);
    apb_penable = 1;
    waited = 0;
    while (!apb_done && waited < 200 && (rst_apb_n || scan_mode)) begin
      @(negedge apb_clock);
      waited++;
    end
    if (!apb_done && (rst_apb_n || scan_mode))
      fail($sformatf("APB access to 0x%04h not completed in 200 pclk cycles", addr));
    rdata = apb_answer;
    slverr = apb_error;
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1, addr, value, rdata, slverr);
    if (slverr) fail($sformatf("APB write of 0x%04h ended with PSLVERR", addr));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] value);
    bit slverr;
    apb_access(0, addr, '0, value, slverr);
    if (slverr) fail($sformatf("APB read of 0x%04h ended with PSLVERR", addr));
  endtask

  function automatic logic [15:0] lane_addr(input int lane, input logic [7:0] addr);
    return 16'h1000 + 16'(lane) * 16'h400 + 16'(addr) * 16'd4;
  endfunction

  task automatic expect_apb(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    apb_read(addr, value);
    checks++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value,
                     expected, mask));
  endtask

  // resets

  function automatic real slowest_ns();
    real slowest;
    slowest = vin_ns * 1.001;
    if (pclk_ns > slowest) slowest = pclk_ns;
    return slowest;
  endfunction

  task automatic reset_all(input real length_ns);
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_apb_n = 0;
    rst_vin_n = '0;
    #(length_ns);
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_apb_n = 1;
    rst_vin_n = '1;
  endtask

  // rst_core_n is seen in pclk through two synchronizers, one into clk_core and one back
  task automatic wait_lanes_ready();
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge pclk);
  endtask

  // per-lane bases, so that the lanes never share a buffer
  logic [15:0] ring_base [8];
  logic [27:0] tile_base [8][2];
  int tile_stride;

  task automatic load_case(input string name);
    case_name = name;
    case_data.load(name, parallel);
    words = case_data.value(case_data.INFO_WORDS);

    // a stream cut after field n still rebuilds field n - 2, with no later field to overrun it
    fields = case_data.value(case_data.INFO_FIELDS);
    void'($value$plusargs("fields=%d", fields));
    if (fields >= case_data.value(case_data.INFO_FIELDS) || fields < 4) begin
      fields = case_data.value(case_data.INFO_FIELDS);
      played_words = words;
      rebuilds = case_data.value(case_data.INFO_REBUILDS);
    end else begin
      played_words = case_data.field_word(fields) + 4;
      rebuilds = fields - 3;
    end
    tile_stride = 160;
    for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++)
      if (case_data.regs[index][39:32] == TILE_STRIDE) tile_stride = int'(case_data.regs[index][11:0]);
    for (int lane = 0; lane < 8; lane++) begin
      ring_base[lane] = case_data.ring_base + 16'(lane);
      tile_base[lane][0] = case_data.tile_base[0] + 28'(lane) * 28'h1000;
      tile_base[lane][1] = case_data.tile_base[1] + 28'(lane) * 28'h1000;
    end
    sources_loaded = 1;
  endtask

  task automatic configure(input int lane);
    logic [7:0] addr;
    logic [31:0] value;
    for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++) begin
      addr = case_data.regs[index][39:32];
      value = case_data.regs[index][31:0];
      case (addr)
        RING_BASE: value = 32'(ring_base[lane]);
        TILE_BASE0: value = 32'(tile_base[lane][0]);
        TILE_BASE1: value = 32'(tile_base[lane][1]);
        default: ;
      endcase
      apb_write(lane_addr(lane, addr), value);
    end
  endtask

  task automatic configure_traffic();
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) configure(lane);
  endtask

  // memory checks

  function automatic bit compare_beat(input logic [35:0] addr, input logic [15:0] strobe,
                                      input logic [127:0] expected, input string what, inout int shown);
    logic [127:0] actual;
    actual = memory.read_beat(addr);
    for (int index = 0; index < 16; index++) begin
      if (strobe[index] && actual[8 * index +: 8] != expected[8 * index +: 8]) begin
        if (shown < 4)
          $display("BENCH FAIL %s: beat 0x%09h reads %032h, expected %032h (strobe %04h)",
                   what, addr, actual, expected, strobe);
        shown++;
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_ring(input int lane, input int f, input int buffer);
    int per_field;
    int shown;
    int bad;
    logic [191:0] record;
    logic [35:0] addr;
    per_field = case_data.value(case_data.INFO_RING_PER_FIELD);
    shown = 0;
    bad = 0;
    for (int index = f * per_field; index < (f + 1) * per_field; index++) begin
      record = case_data.ring[index];
      addr = record[167:132] - {case_data.ring_base, 20'h0} - 36'(f % 4) * 36'h40000 +
             {ring_base[lane], 20'h0} + 36'(buffer) * 36'h40000;
      if (!compare_beat(addr, record[191:176], record[127:0], $sformatf("lane %0d ring field %0d", lane, f),
                        shown)) bad++;
    end
    checks++;
    if (bad > 0) begin
      errors++;
      $display("BENCH FAIL lane %0d ring field %0d of case %s in buffer %0d: %0d of %0d beats differ",
               lane, f, case_name, buffer, bad, per_field);
    end else begin
      $display("lane %0d ring field %0d in buffer %0d matches", lane, f, buffer);
    end
  endfunction

  function automatic void check_tile(input int lane, input int j, input int buffer);
    int per_rebuild;
    int shown;
    int bad;
    int case_buffer;
    logic [191:0] record;
    logic [35:0] addr;
    per_rebuild = case_data.value(case_data.INFO_TILE_PER_REBUILD);
    case_buffer = case_data.value(case_data.INFO_FIRST_TILE) ^ (j & 1);
    shown = 0;
    bad = 0;
    for (int index = j * per_rebuild; index < (j + 1) * per_rebuild; index++) begin
      record = case_data.tile[index];
      addr = record[167:132] - {case_data.tile_base[case_buffer], 8'h0} + {tile_base[lane][buffer], 8'h0};
      if (!compare_beat(addr, record[191:176], record[127:0], $sformatf("lane %0d tile %0d", lane, j), shown))
        bad++;
    end
    checks++;
    if (bad > 0) begin
      errors++;
      $display("BENCH FAIL lane %0d tile of rebuild %0d of case %s in buffer %0d: %0d of %0d beats differ",
               lane, j, case_name, buffer, bad, per_rebuild);
    end else begin
      $display("lane %0d tile of rebuild %0d in buffer %0d matches", lane, j, buffer);
    end
  endfunction

  // stream of the case on every traffic lane

  int first_sequence [8];
  int first_tile [8];
  int completed_before [8];
  int tiles_checked [8];
  bit stream_done [8];

  task automatic note_start(input int lane, input bit fresh);
    logic [31:0] status;
    logic [31:0] info;
    apb_read(lane_addr(lane, STATUS), status);
    apb_read(lane_addr(lane, FIELD_INFO), info);
    first_sequence[lane] = fresh ? 0 : (int'(info[7:0]) + 1) % 256;
    first_tile[lane] = 1 - int'(status[2]);
    completed_before[lane] = int'(status[15:8]);
  endtask

  task automatic ring_watch(input int lane);
    int target;
    for (int f = 0; f < fields; f++) begin
      if (f + 4 < fields) begin
        target = case_data.field_word(f + 4) +
                 case_data.value(case_data.INFO_VBLANK) * case_data.value(case_data.INFO_LINE_TOTAL) - 8;
        while (!stream_done[lane] && position[lane] < target) @(negedge vin_clk[lane]);
        if (stream_done[lane] && position[lane] < target) break;
      end else begin
        while (!stream_done[lane]) @(negedge vin_clk[lane]);
        repeat (300) @(posedge clk_core);
      end
      check_ring(lane, f, (first_sequence[lane] + f) % 4);
    end
  endtask

  task automatic tile_watch(input int lane);
    logic [31:0] status;
    int done;
    int grace;
    done = 0;
    grace = 0;
    while (done < rebuilds) begin
      repeat (2000) @(posedge clk_core);
      if (stream_done[lane]) grace++;
      if (grace > 12) begin
        fail($sformatf("lane %0d: %0d of %0d rebuilds complete 16 us after the stream, STATUS 0x%08h", lane, done,
                       rebuilds, status));
        break;
      end
      apb_read(lane_addr(lane, STATUS), status);
      while (done < rebuilds && ((int'(status[15:8]) - completed_before[lane]) & 255) > done) begin
        check_tile(lane, done, (first_tile[lane] + done) % 2);
        done++;
      end
    end
    tiles_checked[lane] = done;
  endtask

  task automatic lane_stream(input int lane, input int first_word);
    stream_done[lane] = 0;
    play(lane, first_word, played_words - first_word);
    while (play_busy[lane]) @(negedge vin_clk[lane]);
    stream_done[lane] = 1;
  endtask

  // one watcher per lane in gen_watch, started through these variables, since a process
  // forked in a loop does not keep its own copy of the loop index in every simulator
  bit watch_go [8];
  bit watch_busy [8];
  int watch_first [8];

  task automatic spawn_lane(input int lane, input int first_word);
    stream_done[lane] = 0;
    tiles_checked[lane] = 0;
    watch_first[lane] = first_word;
    watch_busy[lane] = 1;
    watch_go[lane] = 1;
  endtask

  task automatic run_case(input bit fresh, input int first_word = 0);
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) note_start(lane, fresh);
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) spawn_lane(lane, first_word);
    for (int lane = 0; lane < 8; lane++) while (watch_busy[lane]) @(posedge pclk);
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      checks++;
      if (tiles_checked[lane] != rebuilds)
        fail($sformatf("lane %0d: %0d of %0d rebuilds checked", lane, tiles_checked[lane], rebuilds));
    end
  endtask

  for (genvar n = 0; n < 8; n++) begin : gen_watch
    initial forever begin
      while (!watch_go[n]) @(posedge pclk);
      watch_go[n] = 0;
      fork
        lane_stream(n, watch_first[n]);
        ring_watch(n);
        tile_watch(n);
      join
      watch_busy[n] = 0;
    end
  end

  task automatic report_search();
    logic [31:0] value;
    int longest;
    int minimum;
    longest = 0;
    minimum = 17 * 32 + (17 + parallel - 1) / parallel;
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      apb_read(lane_addr(lane, SEARCH_MAX), value);
      checks++;
      if (value[11:0] > SEARCH_LIMIT || value[11:0] < minimum)
        fail($sformatf("lane %0d SEARCH_MAX %0d outside %0d to %0d", lane, value[11:0], minimum, SEARCH_LIMIT));
      if (int'(value[11:0]) > longest) longest = int'(value[11:0]);
    end
    $display("FIGURE search_cycles %0d", longest);
  endtask

  task automatic start_traffic();
    apb_write(AXI_ATTR, 32'h0000_0053);
    memory.expect_cache = 4'h3;
    memory.expect_prot = 3'h5;
    apb_write(LANE_ENABLE, 32'(traffic));
    configure_traffic();
  endtask

  // shadow registers rewritten without a commit, on every traffic lane

  function automatic logic [31:0] shadow_mask(input logic [7:0] addr);
    case (addr)
      8'h03: return 32'h7FF;
      8'h04, 8'h05, 8'h06: return 32'h3FF;
      8'h07, 8'h08, RING_BASE: return 32'hFFFF;
      TILE_BASE0, TILE_BASE1: return 32'hFFF_FFFF;
      TILE_STRIDE: return 32'hFFF;
      8'h0D: return 32'h1FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(input int lane, input logic [7:0] addr);
    logic [31:0] value;
    value = {8'(lane) ^ 8'hA5, addr, 8'(lane * 29) ^ addr, ~addr};
    return value & shadow_mask(addr);
  endfunction

  function automatic bit shadowed(input logic [7:0] addr);
    return (addr >= 8'h03 && addr <= 8'h0D) || (addr >= 8'h20 && addr < 8'h50);
  endfunction

  // once every lane has taken the case's commit, each lane's shadow copies get new
  // values back to back, which the working set must not follow. The coefficient
  // words come later, after the interrupt bits are cleared, because back-to-back
  // bridge accesses hold off the STATUS poll that raises them.
  task automatic rewrite_shadows();
    logic [31:0] status;
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      do begin
        repeat (50) @(posedge pclk);
        apb_read(lane_addr(lane, STATUS), status);
      end while (status[0]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      for (int addr = 8'h03; addr <= 8'h0D; addr++)
        apb_write(lane_addr(lane, 8'(addr)), shadow_value(lane, 8'(addr)));
    end
    $display("shadow registers of lanes 0x%02h rewritten without a commit", traffic);
  endtask

  task automatic rewrite_coefficients();
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      for (int addr = 8'h20; addr < 8'h50; addr++)
        apb_write(lane_addr(lane, 8'(addr)), shadow_value(lane, 8'(addr)));
      for (int addr = 8'h03; addr < 8'h50; addr++)
        if (shadowed(8'(addr)))
          expect_apb(lane_addr(lane, 8'(addr)), shadow_mask(8'(addr)), shadow_value(lane, 8'(addr)),
                     $sformatf("lane %0d shadow 0x%02h", lane, addr));
    end
    $display("coefficient shadows of lanes 0x%02h written and read back", traffic);
  endtask

  // field bits of IRQ_STATUS cleared after the first field event of every lane, so
  // each lane must raise its bit again
  task automatic rearm_interrupts();
    logic [31:0] value;
    do begin
      repeat (100) @(posedge pclk);
      apb_read(IRQ_STATUS, value);
    end while ((value[7:0] & traffic) != traffic);
    apb_write(IRQ_STATUS, 32'(traffic));
    apb_read(IRQ_STATUS, value);
    checks++;
    if ((value[7:0] & traffic) == traffic) fail($sformatf("IRQ_STATUS 0x%08h not cleared", value));
    $display("field bits of IRQ_STATUS cleared in mid-run");
  endtask

  // read order of a rebuild start. A lane's window loader and field fetch alternate while both
  // wait, and both have requests ready as a rebuild starts. The first eight reads of a rebuild
  // hold at most 52 beats, so the 64-beat return region never holds one back when the lane was
  // idle before them, and they must alternate between the search plane and the YC plane. A
  // rebuild reads the YC plane of its field n and the search planes of the buffers either side,
  // so a read outside those buffers starts the next rebuild.
  localparam int OPENING_READS = 8;
  localparam int IDLE_CYCLES = 1000;

  longint fab_cycle = 0;
  int owed_beats [8];
  longint last_return [8];
  bit rebuild_known [8];
  logic [1:0] rebuild_buffer [8];
  bit rebuild_watched [8];
  int rebuild_reads [8];
  bit last_search [8];
  int opening_checked = 0;

  always @(posedge fab_clock) begin
    int lane;
    bit search;
    logic [1:0] buffer;
    bit next_rebuild;
    string plane;
    fab_cycle++;
    if (!rst_fab_n || !rst_core_n) begin
      for (int index = 0; index < 8; index++) rebuild_known[index] = 0;
    end
    if (!rst_fab_n) begin
      for (int index = 0; index < 8; index++) owed_beats[index] = 0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        owed_beats[axi_rid]--;
        last_return[axi_rid] = fab_cycle;
      end
      if (axi_arvalid && axi_arready && rst_core_n) begin
        lane = int'(axi_arid);
        search = axi_araddr[21:20] == 2'b11;
        buffer = axi_araddr[23:22];
        next_rebuild = !rebuild_known[lane] ||
                       (search ? buffer != rebuild_buffer[lane] - 2'd1 && buffer != rebuild_buffer[lane] + 2'd1
                               : buffer != rebuild_buffer[lane]);
        if (next_rebuild) begin
          rebuild_known[lane] = 1;
          rebuild_buffer[lane] = search ? buffer + 2'd1 : buffer;
          rebuild_reads[lane] = 0;
          rebuild_watched[lane] = owed_beats[lane] == 0 && fab_cycle - last_return[lane] >= IDLE_CYCLES;
          if (rebuild_watched[lane]) begin
            checks++;
            opening_checked++;
          end
        end else if (rebuild_watched[lane] && rebuild_reads[lane] < OPENING_READS && search == last_search[lane]) begin
          plane = search ? "search" : "YC";
          fail($sformatf("lane %0d: reads %0d and %0d of a rebuild both come from the %s plane, where the %s alternate",
                         lane, rebuild_reads[lane], rebuild_reads[lane] + 1, plane, "loader and the field fetch"));
          rebuild_watched[lane] = 0;
        end
        rebuild_reads[lane]++;
        last_search[lane] = search;
      end
      if (axi_arvalid && axi_arready) owed_beats[axi_arid] += int'(axi_arlen) + 1;
    end
  end

  // tests

  // every traffic lane runs the case, with slow W and B responses during the refills
  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] expected_status;
    logic [31:0] expected_info;
    logic [31:0] expected_irq;
    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    start_traffic();
    apb_write(IRQ_ENABLE, 32'(traffic));
    fork
      run_case(1);
      begin
        rewrite_shadows();
        rearm_interrupts();
        rewrite_coefficients();
      end
    join

    // the poll raises an IRQ_STATUS bit at most 2,117 clk_core and 5 pclk cycles after a count moves
    repeat (2400) @(posedge clk_core);
    // a cut stream ends with the rebuild of field n - 2 done and only field 0 failed
    if (fields == case_data.value(case_data.INFO_FIELDS)) begin
      expected_status = case_data.info[case_data.INFO_STATUS];
      expected_info = case_data.info[case_data.INFO_FIELD_INFO];
    end else begin
      expected_status = (32'd1 << 16) | (32'(rebuilds) << 8) |
                        (32'(case_data.value(case_data.INFO_FIRST_TILE) ^ ((rebuilds - 1) & 1)) << 2);
      expected_info = 32'(fields - 1) | (32'(case_data.value(case_data.INFO_FIRST_PARITY) ^ ((fields - 1) & 1)) << 8);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      expect_apb(lane_addr(lane, STATUS), 32'hFFFF_FFFF, expected_status, $sformatf("lane %0d final STATUS", lane));
      expect_apb(lane_addr(lane, FIELD_INFO), 32'h1FF, expected_info, $sformatf("lane %0d final FIELD_INFO", lane));
    end
    // write responses of error_lane are SLVERR and read responses of read_error_lane
    // DECERR, which still complete the bursts. Both responses of exokay_lane are EXOKAY,
    // which is no error.
    expected_irq = 32'(traffic);
    if (memory.error_lane >= 0) expected_irq |= 32'h100 << memory.error_lane;
    if (memory.read_error_lane >= 0) expected_irq |= 32'h100 << memory.read_error_lane;
    expect_apb(IRQ_STATUS, 32'hFFFF, expected_irq, "IRQ_STATUS after the fields");
    checks++;
    if (!apb_irq) fail("apb_irq low with enabled IRQ_STATUS bits set");

    // the field bits are the only enabled ones, so clearing them must drop apb_irq
    apb_write(IRQ_STATUS, 32'(traffic));
    expect_apb(IRQ_STATUS, 32'hFFFF, expected_irq & ~32'(traffic), "IRQ_STATUS after clearing the field bits");
    checks++;
    if (apb_irq) fail("apb_irq high with only disabled IRQ_STATUS bits set");
    apb_write(IRQ_STATUS, expected_irq);
    apb_read(IRQ_STATUS, value);
    checks++;
    if (value[15:0] != 16'h0) fail($sformatf("IRQ_STATUS 0x%08h after clearing", value));
    checks++;
    if (apb_irq) fail("apb_irq high after IRQ_STATUS was cleared");
    report_search();

    // any write clears SEARCH_MAX
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      apb_write(lane_addr(lane, SEARCH_MAX), 32'h0000_0FFF);
      expect_apb(lane_addr(lane, SEARCH_MAX), 32'hFFF, 32'h0, $sformatf("lane %0d SEARCH_MAX after a write", lane));
    end
  endtask

  // rst_core_n while reads wait in a slow memory and W beats are held back
  task automatic test_reset_core();
    int line_total;
    int vblank;
    logic [31:0] value;
    bit slverr;
    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    start_traffic();
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) play(lane, 0, words);

    // reads of the rebuild of field 1 wait up to 2 us, so the start of field 4 overruns it
    // and refuses field 2, and the start of field 5 launches the rebuild of field 3
    wait_word(0, case_data.field_word(3));
    memory.read_latency = 2000;
    for (int f = 4; f < 6; f++) begin
      wait_word(0, case_data.field_word(f) + (vblank + 1) * line_total);
      for (int lane = 0; lane < 8; lane++) begin
        if (!traffic[lane]) continue;
        expect_apb(lane_addr(lane, STATUS), 32'h00FF_FF0F, f == 4 ? 32'h0003_0002 : 32'h0003_000A,
                   $sformatf("lane %0d STATUS in field %0d", lane, f));
        expect_apb(lane_addr(lane, FIELD_INFO), 32'h1FF,
                   32'(f) | (32'(case_data.value(case_data.INFO_FIRST_PARITY) ^ (f & 1)) << 8),
                   $sformatf("lane %0d FIELD_INFO in field %0d", lane, f));
      end
    end

    // that rebuild reads, and every AXI channel but B is held when rst_core_n asserts
    memory.read_stalled = 1;
    memory.ar_ready_pct = 0;
    memory.aw_ready_pct = 0;
    memory.w_ready_pct = 0;
    repeat (300) @(posedge clk_fab);
    rst_core_n = 0;
    memory.new_epoch();
    $display("rst_core_n asserted in field 5 with AR, AW, W and R held (at %0t)", $time);

    // a lane access while clk_core is in reset completes with PSLVERR and no data
    apb_access(0, lane_addr(0, 8'h03), '0, value, slverr);
    checks++;
    if (!slverr || value != 0) fail($sformatf("lane access in rst_core_n: PSLVERR %0d data 0x%08h", slverr, value));
    #(8.0 * slowest_ns());
    for (int lane = 0; lane < 8; lane++) stop(lane);
    memory.ar_ready_pct = 80;
    memory.aw_ready_pct = 80;
    memory.w_ready_pct = 80;
    rst_core_n = 1;
    memory.read_stalled = 0;
    repeat (600) @(posedge clk_fab);
    memory.read_latency = 40;
    wait_lanes_ready();
    expect_apb(lane_addr(0, 8'h03), 32'h7FF, 1920, "IN_WIDTH after rst_core_n");
    memory.clear_memory();
    start_traffic();
    run_case(1);
    report_search();
    cut_waiting_beat(line_total, vblank);
    $display("FIGURE stale_read_beats %0d", memory.stale_read_beats);
    $display("FIGURE zero_strobe_beats %0d", memory.zero_strobe_beats);
    checks++;
    if (memory.stale_read_beats == 0) fail("no read data owed from before rst_core_n was returned after it");
  endtask

  // the case again on every traffic lane, until the first W beat of a burst whose AW was taken
  // waits on the port with WREADY low; rst_core_n at minimum length then cuts that burst. The
  // memory checks that the beat keeps its strobe until it is accepted after the reset.
  task automatic cut_waiting_beat(input int line_total, input int vblank);
    int waited;
    bit held;
    realtime asserted;
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) play(lane, 0, words);
    wait_word(0, case_data.field_word(1) + (vblank + 2) * line_total);
    memory.w_stop_first = 1;
    waited = 0;
    while (!memory.w_stopped && waited < 5000) begin
      @(posedge clk_fab);
      waited++;
    end
    repeat (50) @(posedge clk_fab);
    @(negedge clk_fab);
    held = memory.first_beat_waiting();
    rst_core_n = 0;
    asserted = $realtime;
    memory.new_epoch();

    // the sources stop inside the reset
    fork
      #(8.0 * slowest_ns());
      begin
        for (int lane = 0; lane < 8; lane++) play_halt[lane] = play_busy[lane];
        for (int lane = 0; lane < 8; lane++) while (play_busy[lane]) @(negedge vin_clk[lane]);
      end
    join
    rst_core_n = 1;
    memory.w_stop_first = 0;
    memory.w_stopped = 0;
    $display("rst_core_n of %.1f ns with %s W beat of an accepted AW waiting (at %0t)", $realtime - asserted,
             held ? "the first" : "no first", $time);
    checks++;
    if (!held) fail("rst_core_n cut no burst whose first W beat was waiting on the port");

    // the cut burst ends with all its beats
    waited = 0;
    while (memory.writes.size() > 0 && waited < 2000) begin
      @(posedge clk_fab);
      waited++;
    end
    checks++;
    if (memory.writes.size() > 0) fail($sformatf("%0d write bursts unfinished after rst_core_n", memory.writes.size()));
    wait_lanes_ready();
  endtask

  // rst_fab_n with the memory reset alongside, as the interconnect port is
  task automatic test_reset_fab();
    int stop_word;
    logic [31:0] status;
    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    start_traffic();
    stop_word = case_data.field_word(3) +
                (case_data.value(case_data.INFO_VBLANK) + 4) * case_data.value(case_data.INFO_LINE_TOTAL);
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) play(lane, 0, played_words);
    wait_word(0, stop_word);
    memory.w_ready_pct = 10;
    repeat (200) @(posedge clk_fab);
    rst_fab_n = 0;
    #(8.0 * fab_ns);
    @(negedge clk_fab);
    rst_fab_n = 1;
    memory.w_ready_pct = 80;
    for (int lane = 0; lane < 8; lane++) stop(lane);
    repeat (100) @(posedge pclk);
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      apb_read(lane_addr(lane, STATUS), status);
      checks++;
      if (!status[1] || status[3]) fail($sformatf("lane %0d STATUS 0x%08h after rst_fab_n", lane, status));
      apb_write(lane_addr(lane, CTRL), 32'h3);
    end
    memory.clear_memory();
    run_case(0);
    report_search();
  endtask

  // rst_apb_n in each pclk cycle of a lane register write: no lane register takes a wrong value
  task automatic sweep_reset_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    configure(0);
    configure(7);
    for (int point = 0; point < 8; point++) begin
      logic [31:0] written;
      int target;
      target = point % 2 == 0 ? 0 : 7;
      written = 32'h0000_0100 + 32'(point);
      fork
        apb_access(1, lane_addr(target, TILE_STRIDE), written, rdata, slverr);
        begin
          @(negedge pclk);
          repeat (point) @(posedge pclk);
          #(pclk_ns / 3.0);
          rst_apb_n = 0;
          #(8.0 * pclk_ns);
          @(negedge pclk);
          rst_apb_n = 1;
        end
      join

      // the first access is sampled in the first pclk cycle after the synchronizer releases
      @(posedge pclk);
      @(posedge pclk);
      expect_apb(LANE_ENABLE, 32'hFF, 32'h0, "LANE_ENABLE after rst_apb_n");
      expect_apb(AXI_ATTR, 32'h7F, 32'h3, "AXI_ATTR after rst_apb_n");
      for (int lane = 0; lane < 8; lane += 7) begin
        for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++) begin
          logic [7:0] addr;
          addr = case_data.regs[index][39:32];
          if (!(addr inside {CTRL, 8'h03, 8'h04, TILE_STRIDE, 8'h0D, 8'h20, 8'h4F})) continue;
          apb_read(lane_addr(lane, addr), value);
          checks++;
          if (addr == CTRL) begin
            if (value[0] != case_data.regs[index][0])
              fail($sformatf("point %0d: lane %0d CTRL 0x%08h", point, lane, value));
          end else if (addr == TILE_STRIDE && lane == target) begin
            if (value[11:0] != case_data.regs[index][11:0] && value != written)
              fail($sformatf("point %0d: lane %0d TILE_STRIDE 0x%03h, neither old nor written", point, lane,
                             value[11:0]));
            apb_write(lane_addr(lane, addr), case_data.regs[index][31:0]);
          end else if (value != case_data.regs[index][31:0]) begin
            fail($sformatf("point %0d: lane %0d register 0x%02h changed to 0x%08h from 0x%08h", point, lane,
                           addr, value, case_data.regs[index][31:0]));
          end
        end
      end
      $display("reset point %0d: rst_apb_n %0d pclk cycles into a lane register write", point, point);
    end
  endtask

  // rst_vinN_n alone in mid-field, then the replay from the SAV of field 0's last
  // blanking line, resumed in the first vin_clk cycle after the reset ends
  bit cut_go [8];
  bit cut_busy [8];

  task automatic cut_and_replay(input int lane);
    int stop_word;
    int restart_word;
    logic [31:0] status;
    stop_word = case_data.field_word(1) +
                (case_data.value(case_data.INFO_VBLANK) + 1 + lane) * case_data.value(case_data.INFO_LINE_TOTAL) +
                7 * lane;
    wait_word(lane, stop_word);
    rst_vin_n[lane] = 0;
    stop(lane);
    repeat (10) @(posedge vin_clk[lane]);
    apb_write(lane_addr(lane, CTRL), 32'h3);

    // the reset takes one sequence number of its own, so the replay starts two above the cut field
    note_start(lane, 0);
    first_sequence[lane] = (first_sequence[lane] + 1) % 256;
    restart_word = (case_data.value(case_data.INFO_VBLANK) - 1) * case_data.value(case_data.INFO_LINE_TOTAL) +
                   case_data.value(case_data.INFO_LINE_TOTAL) - 4 - case_data.value(case_data.INFO_STREAM_WIDTH);
    @(negedge vin_clk[lane]);
    rst_vin_n[lane] = 1;
    @(posedge vin_clk[lane]);
    @(posedge vin_clk[lane]);
    play(lane, restart_word, played_words - restart_word);
    stream_done[lane] = 0;
    tiles_checked[lane] = 0;
    fork
      begin
        while (play_busy[lane]) @(negedge vin_clk[lane]);
        stream_done[lane] = 1;
      end
      ring_watch(lane);
      tile_watch(lane);
    join
    checks++;
    if (tiles_checked[lane] != rebuilds) fail($sformatf("lane %0d rebuilds after rst_vin%0d_n", lane, lane));

    // no rebuild uses fields from both sides of the reset
    apb_read(lane_addr(lane, STATUS), status);
    checks++;
    if (((int'(status[15:8]) - completed_before[lane]) & 255) != rebuilds)
      fail($sformatf("lane %0d STATUS 0x%08h counts %0d rebuilds after rst_vin%0d_n, expected %0d", lane, status,
                     (int'(status[15:8]) - completed_before[lane]) & 255, lane, rebuilds));
  endtask

  for (genvar n = 0; n < 8; n++) begin : gen_cut
    initial forever begin
      while (!cut_go[n]) @(posedge pclk);
      cut_go[n] = 0;
      cut_and_replay(n);
      cut_busy[n] = 0;
    end
  end

  // all resets at minimum length, then the vin reset of every traffic lane but lane 7
  // in its own line of field 1, while lane 7 goes on
  task automatic test_reset_vin();
    logic [7:0] cut;
    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    start_traffic();
    cut = traffic & 8'h7F;
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) play(lane, 0, played_words);
    for (int lane = 0; lane < 8; lane++) begin
      cut_busy[lane] = cut[lane];
      cut_go[lane] = cut[lane];
    end
    while (play_busy[7]) @(negedge vin_clk[7]);
    for (int lane = 0; lane < 8; lane++) while (cut_busy[lane]) @(posedge pclk);
    for (int f = fields - 2; f < fields; f++) check_ring(7, f, f % 4);
    expect_apb(lane_addr(7, STATUS), 32'h0000_FF02, 32'(rebuilds) << 8, "lane 7 fields completed");
    report_search();
  endtask

  // global registers and lane registers of all eight lanes
  task automatic test_csr();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    expect_apb(VERSION, 32'hFFFF_FFFF, 32'h1D50_0100, "VERSION");
    expect_apb(LANE_ENABLE, 32'hFF, 32'h0, "LANE_ENABLE reset");
    expect_apb(AXI_ATTR, 32'h7F, 32'h3, "AXI_ATTR reset");
    expect_apb(IRQ_STATUS, 32'hFFFF, 32'h0, "IRQ_STATUS reset");
    expect_apb(IRQ_ENABLE, 32'hFFFF, 32'h0, "IRQ_ENABLE reset");
    apb_write(LANE_ENABLE, 32'h0000_00A5);
    expect_apb(LANE_ENABLE, 32'hFF, 32'hA5, "LANE_ENABLE");
    apb_write(AXI_ATTR, 32'h0000_002C);
    expect_apb(AXI_ATTR, 32'h7F, 32'h2C, "AXI_ATTR");
    apb_write(IRQ_ENABLE, 32'h0000_F00F);
    expect_apb(IRQ_ENABLE, 32'hFFFF, 32'hF00F, "IRQ_ENABLE");
    checks++;
    if (apb_irq) fail("apb_irq with IRQ_STATUS clear");
    for (int index = 0; index < 4; index++) begin
      logic [15:0] addr;
      addr = index == 0 ? 16'h0014 : index == 1 ? 16'h0020 : index == 2 ? 16'h0100 : 16'h0FFC;
      apb_access(0, addr, '0, rdata, slverr);
      checks++;
      if (!slverr) fail($sformatf("read of undefined global 0x%04h without PSLVERR", addr));
    end
    for (int lane = 0; lane < 8; lane++) apb_write(lane_addr(lane, 8'h0D), 32'h100 + 32'(lane * 37));
    for (int lane = 0; lane < 8; lane++) begin
      expect_apb(lane_addr(lane, 8'h0D), 32'h1FFF, 32'h100 + 32'(lane * 37), "POOR_SAD of each lane");
      expect_apb(lane_addr(lane, 8'h03), 32'h7FF, 1920, "IN_WIDTH of each lane");
      expect_apb(lane_addr(lane, 8'h1F), 32'hFFFF_FFFF, 32'h0, "undefined lane address");
    end

    // every address above the lane space, which ends at 0x2FFC, is undefined
    foreach (BEYOND_LANES[index]) begin
      apb_access(0, BEYOND_LANES[index], '0, rdata, slverr);
      checks++;
      if (!slverr)
        fail($sformatf("read of undefined 0x%04h without PSLVERR, data 0x%08h", BEYOND_LANES[index], rdata));
      // bit 0 would set ENABLE where the word aliases a lane's CTRL
      apb_access(1, BEYOND_LANES[index], BEYOND_LANES[index][9:0] == 10'h0 ? 32'h99 : 32'h98, rdata, slverr);
      checks++;
      if (!slverr) fail($sformatf("write of undefined 0x%04h without PSLVERR", BEYOND_LANES[index]));
    end
    expect_apb(LANE_ENABLE, 32'hFF, 32'hA5, "LANE_ENABLE after writes above the lane space");
    expect_apb(AXI_ATTR, 32'h7F, 32'h2C, "AXI_ATTR after writes above the lane space");
    expect_apb(IRQ_ENABLE, 32'hFFFF, 32'hF00F, "IRQ_ENABLE after writes above the lane space");
    for (int lane = 0; lane < 8; lane++) begin
      expect_apb(lane_addr(lane, CTRL), 32'h1, 32'h0,
                 $sformatf("lane %0d CTRL after writes above the lane space", lane));
      expect_apb(lane_addr(lane, 8'h03), 32'h7FF, 1920,
                 $sformatf("lane %0d IN_WIDTH after writes above the lane space", lane));
      expect_apb(lane_addr(lane, 8'h04), 32'h3FF, 540,
                 $sformatf("lane %0d IN_LINES after writes above the lane space", lane));
      expect_apb(lane_addr(lane, 8'h0D), 32'h1FFF, 32'h100 + 32'(lane * 37),
                 $sformatf("lane %0d POOR_SAD after writes above the lane space", lane));
    end

    // rst_core_n during a lane read, then an access as soon as pclk sees the release
    fork
      apb_access(0, lane_addr(3, 8'h0D), '0, rdata, slverr);
      begin
        repeat (3) @(posedge pclk);
        rst_core_n = 0;
      end
    join
    checks++;
    if (slverr && rdata != 0) fail($sformatf("PSLVERR read with data 0x%08h", rdata));
    if (!slverr && rdata[12:0] != 13'h100 + 13'(3 * 37)) fail($sformatf("read across rst_core_n gave 0x%08h", rdata));
    #(8.0 * slowest_ns());
    rst_core_n = 1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(0, lane_addr(3, 8'h0D), '0, rdata, slverr);
      if (!slverr) break;
    end
    checks++;
    if (slverr || rdata[12:0] != 13'd1024)
      fail($sformatf("POOR_SAD after rst_core_n: PSLVERR %0d data 0x%08h", slverr, rdata));
    expect_apb(LANE_ENABLE, 32'hFF, 32'hA5, "LANE_ENABLE kept over rst_core_n");
  endtask

  // scan capture: scan_mode with scan_en low, the functional clocks stopped low and
  // scan_clk standing in for clk_core, clk_fab and pclk. Every reset port is asserted
  // during it and must have no effect until scan_mode falls.
  task automatic scan_capture();
    clocks_held = 1;
    #(pclk_ns);
    scan_mode = 1;
    scan_clock_on = 1;
    expect_apb(VERSION, 32'hFFFF_FFFF, 32'h1D50_0100, "VERSION in scan capture");
    apb_write(IRQ_ENABLE, 32'h0000_5AA5);
    apb_write(lane_addr(5, 8'h0D), 32'h0000_0123);
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_apb_n = 0;
    rst_vin_n = '0;
    repeat (8) @(posedge scan_clk);
    expect_apb(IRQ_ENABLE, 32'hFFFF, 32'h5AA5, "IRQ_ENABLE with every reset asserted in scan capture");
    expect_apb(lane_addr(5, 8'h0D), 32'h1FFF, 32'h123, "lane 5 POOR_SAD with every reset asserted in scan capture");
    apb_write(lane_addr(2, 8'h0D), 32'h0000_0456);
    expect_apb(lane_addr(2, 8'h0D), 32'h1FFF, 32'h456, "lane 2 POOR_SAD written in scan capture");
    $display("scan capture: %0d scan_clk cycles with every reset asserted", 8);

    // the resets act once scan_mode falls, with the clocks running again
    scan_clock_on = 0;
    #(scan_ns);
    scan_mode = 0;
    clocks_held = 0;
    #(8.0 * slowest_ns());
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_apb_n = 1;
    rst_vin_n = '1;
    wait_lanes_ready();
    expect_apb(IRQ_ENABLE, 32'hFFFF, 32'h0, "IRQ_ENABLE after scan capture");
    expect_apb(lane_addr(5, 8'h0D), 32'h1FFF, 32'd1024, "lane 5 POOR_SAD after scan capture");
    expect_apb(lane_addr(2, 8'h0D), 32'h1FFF, 32'd1024, "lane 2 POOR_SAD after scan capture");
  endtask

  // registers, then resets at their minimum length, swept over csr crossings, then the case
  task automatic test_registers();
    logic [31:0] rdata;
    bit slverr;
    test_csr();
    sweep_reset_apb();
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    expect_apb(LANE_ENABLE, 32'hFF, 32'h0, "LANE_ENABLE after all resets");
    expect_apb(lane_addr(0, STATUS), 32'hFFFF_FFFF, 32'h0, "STATUS after all resets");

    // rst_core_n at minimum length, asserted in each clk_core cycle of a lane read crossing
    for (int point = 0; point < 16; point++) begin
      fork
        apb_access(0, lane_addr(1, 8'h04), '0, rdata, slverr);
        begin
          @(posedge apb_penable);
          repeat (point) @(posedge clk_core);
          rst_core_n = 0;
          #(8.0 * slowest_ns());
          rst_core_n = 1;
        end
      join
      checks++;
      if (!slverr && rdata[9:0] != 10'd540) fail($sformatf("point %0d: IN_LINES read 0x%08h", point, rdata));
      if (slverr && rdata != 0) fail($sformatf("point %0d: PSLVERR with data 0x%08h", point, rdata));
      wait_lanes_ready();
      expect_apb(lane_addr(1, 8'h04), 32'h3FF, 540, "IN_LINES after the sweep point");
    end

    // rst_fab_n and rst_apb_n alone at minimum length
    rst_fab_n = 0;
    #(8.0 * fab_ns);
    rst_fab_n = 1;
    rst_apb_n = 0;
    #(8.0 * pclk_ns);
    rst_apb_n = 1;
    wait_lanes_ready();
    expect_apb(VERSION, 32'hFFFF_FFFF, 32'h1D50_0100, "VERSION after rst_apb_n");

    scan_capture();

    // then all resets together at minimum length, and the case with rst_vin0_n in mid-field
    test_reset_vin();
    capture_reads();
  endtask

  // read data returned while scan_mode is 1 must never reach a lane, since the return buffer's
  // writes are blocked then. Lanes 0, 2, 4 and 6, one for each return bank, replay the case with
  // identity filters at unit steps, so the YC pixels of field n reach the tile nearly unchanged.
  // The first reads of the rebuild of field 1 are answered only in a scan capture, YC beats with
  // a marker pixel, and the tiles may show it no more than once, which chance allows.
  task automatic capture_reads();
    logic [7:0] lanes;
    int line_end;
    int completed [8];
    int waited;
    bit done;
    logic [31:0] status;
    lanes = traffic & 8'h55;
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) continue;
      apb_write(lane_addr(lane, 8'h20), 32'h4000_0000);
      apb_write(lane_addr(lane, 8'h21), 32'h0);
      apb_write(lane_addr(lane, 8'h40), 32'h0000_4000);
      apb_write(lane_addr(lane, CTRL), 32'h3);
      apb_read(lane_addr(lane, STATUS), status);
      completed[lane] = int'(status[15:8]);
    end

    // fields 0 to 2 and the first active line of field 3, whose start launches the rebuild of
    // field 1; blanking follows, so the capture pushes no video word
    memory.read_stalled = 1;
    line_end = case_data.field_word(3) +
               (case_data.value(case_data.INFO_VBLANK) + 1) * case_data.value(case_data.INFO_LINE_TOTAL) + 4;
    for (int lane = 0; lane < 8; lane++) if (lanes[lane]) play(lane, 0, line_end);
    for (int lane = 0; lane < 8; lane++) while (play_busy[lane]) @(negedge vin_clk[lane]);
    repeat (100) @(posedge clk_core);

    // the capture lasts until every lane has had 20 YC beats, its first group of five lines
    clocks_held = 1;
    #(pclk_ns);
    scan_mode = 1;
    scan_clock_on = 1;
    memory.yc_marker = 1;
    memory.read_stalled = 0;
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
      done = 1;
      for (int lane = 0; lane < 8; lane++) if (lanes[lane] && memory.marker_beats[lane] < 20) done = 0;
    end while (!done && waited < 800);
    memory.read_stalled = 1;
    do @(posedge scan_clk); while (axi_rvalid);
    memory.yc_marker = 0;
    scan_clock_on = 0;
    #(scan_ns);
    scan_mode = 0;
    clocks_held = 0;
    memory.read_stalled = 0;
    $display("capture of %0d scan_clk cycles: YC beats with the marker for lanes 0, 2, 4 and 6: %0d, %0d, %0d, %0d",
             waited, memory.marker_beats[0], memory.marker_beats[2], memory.marker_beats[4], memory.marker_beats[6]);

    // the rebuild ends on whatever its lane took in place of those beats
    waited = 0;
    do begin
      repeat (500) @(posedge clk_core);
      waited++;
      done = 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (!lanes[lane]) continue;
        apb_read(lane_addr(lane, STATUS), status);
        if (int'(status[15:8]) == completed[lane]) done = 0;
      end
    end while (!done && waited < 80);

    for (int lane = 0; lane < 8; lane++) begin
      int found;
      logic [35:0] addr;
      logic [127:0] beat;
      if (!lanes[lane]) continue;
      checks++;
      if (memory.marker_beats[lane] == 0) fail($sformatf("lane %0d: no YC read was answered during the capture", lane));
      apb_read(lane_addr(lane, STATUS), status);
      checks++;
      if (int'(status[15:8]) == completed[lane])
        fail($sformatf("lane %0d: the rebuild after the capture never completed, STATUS 0x%08h", lane, status));
      found = 0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int line = 0; line < case_data.value(case_data.INFO_OUT_LINES); line++) begin
          for (int index = 0; index < (case_data.value(case_data.INFO_OUT_WIDTH) + 5) / 6; index++) begin
            addr = {tile_base[lane][buffer], 8'h0} + 36'(line * tile_stride + index);
            beat = memory.read_beat(addr);
            for (int pixel = 0; pixel < 6; pixel++)
              if (beat[64 * (pixel / 3) + 20 * (pixel % 3) +: 20] === memory.MARKER_PIXEL) found++;
          end
        end
      end
      // about one pixel in a million matches by chance, so one is allowed
      checks++;
      if (found > 1)
        fail($sformatf("lane %0d: %0d tile pixels show the marker of read data returned while scan_mode was 1", lane,
                       found));
    end
  endtask

  // rises of apb_irq in clk_core cycles from the release of rst_core_n
  longint core_cycle = 0;
  bit rise_watch = 0;
  longint rise_cycle [$];

  always @(posedge clk_core) core_cycle = rst_core_n ? core_cycle + 1 : 0;

  always @(posedge apb_irq) if (rise_watch) rise_cycle.push_back(core_cycle);

  // the STATUS poll seen at apb_irq, with no bridge access after the configuration.
  // Every field bit must rise a whole number of poll slots after the first rise, and
  // the slot count gives the lane. The tolerance covers the pclk sampling of the
  // event crossing and of apb_irq.
  task automatic test_poll();
    logic [31:0] value;
    logic [7:0] rise_bits [$];
    int raised [8];
    int first_lane;
    longint first_slots;
    real tolerance;
    bit streaming;

    load_case(case_name);
    reset_all(8.0 * slowest_ns());
    wait_lanes_ready();
    start_traffic();
    apb_write(IRQ_ENABLE, 32'(traffic));
    rise_watch = 1;
    for (int lane = 0; lane < 8; lane++) if (traffic[lane]) play(lane, 0, played_words);

    // each rise is read and cleared within about 40 clk_core cycles, well before the
    // next poll answers, so a read that shows two bits means a rise was lost
    streaming = 1;
    fork
      begin
        for (int lane = 0; lane < 8; lane++) while (play_busy[lane]) @(negedge vin_clk[lane]);
        repeat (8 * POLL_CYCLES) @(posedge clk_core);
        rise_watch = 0;
        streaming = 0;
      end
      while (streaming || rise_bits.size() < rise_cycle.size()) begin
        @(posedge pclk);
        if (rise_bits.size() >= rise_cycle.size()) continue;
        apb_read(IRQ_STATUS, value);
        rise_bits.push_back(value[7:0]);
        apb_write(IRQ_STATUS, 32'(value[7:0]));
      end
    join

    // slot and lane of every rise against the first
    tolerance = 2.0 * pclk_ns / core_ns;
    first_lane = -1;
    first_slots = 0;
    for (int index = 0; index < rise_cycle.size(); index++) begin
      longint offset;
      longint slots;
      longint error;
      int lane;
      int expected;
      offset = rise_cycle[index] - rise_cycle[0];
      slots = (offset + POLL_CYCLES / 2) / POLL_CYCLES;
      error = offset - slots * POLL_CYCLES;
      lane = -1;
      for (int bit_index = 0; bit_index < 8; bit_index++) if (rise_bits[index][bit_index]) lane = bit_index;
      $display("apb_irq rise %0d at clk_core cycle %0d, IRQ_STATUS field bits 0x%02h, slot %0d, %0d cycles off",
               index, rise_cycle[index], rise_bits[index], slots, error);
      checks++;
      if ($countones(rise_bits[index]) != 1 || (rise_bits[index] & ~traffic) != 0) begin
        fail($sformatf("apb_irq rise %0d shows IRQ_STATUS field bits 0x%02h, not one traffic lane", index,
                       rise_bits[index]));
        continue;
      end
      if (first_lane < 0) begin
        first_lane = lane;
        first_slots = slots;
      end
      raised[lane]++;
      expected = (first_lane + int'((slots - first_slots) % 8)) % 8;
      if (real'(error) > tolerance || real'(error) < -tolerance)
        fail($sformatf(
          "apb_irq rose %0d clk_core cycles after the first rise, %0d off a multiple of %0d (tolerance %.1f)",
          offset, error, POLL_CYCLES, tolerance));
      else if (lane != expected)
        fail($sformatf("apb_irq rose for lane %0d %0d poll slots after lane %0d, expected lane %0d", lane,
                       slots - first_slots, first_lane, expected));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!traffic[lane]) continue;
      checks++;
      if (raised[lane] == 0) fail($sformatf("lane %0d never raised its IRQ_STATUS bit", lane));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("parallel=%d", parallel));
    void'($value$plusargs("traffic=%h", traffic));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, case %s, lanes 0x%02h with traffic", test, case_name, traffic);

    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_vin": test_reset_vin();
      "registers": test_registers();
      "poll": test_poll();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge pclk);
    $display("read order checked at %0d rebuild starts", opening_checked);
    checks++;
    if (opening_checked == 0) fail("no rebuild started on an idle lane, so the read order was never checked");
    errors += memory.errors;
    $display("FIGURE axi_read_beats %0d", memory.read_beats);
    $display("FIGURE axi_write_beats %0d", memory.write_beats);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
