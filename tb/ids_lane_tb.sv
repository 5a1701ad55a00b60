module ids_lane_tb;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SEARCH_MAX = 8'h02;
  localparam logic [7:0] IN_WIDTH = 8'h03;
  localparam logic [7:0] IN_LINES = 8'h04;
  localparam logic [7:0] OUT_WIDTH = 8'h05;
  localparam logic [7:0] OUT_LINES = 8'h06;
  localparam logic [7:0] RING_BASE = 8'h09;
  localparam logic [7:0] TILE_BASE0 = 8'h0A;
  localparam logic [7:0] TILE_BASE1 = 8'h0B;
  localparam logic [7:0] TILE_STRIDE = 8'h0C;
  localparam logic [7:0] FIELD_INFO = 8'h0E;
  localparam int SEARCH_LIMIT = 560;

  // clocks
  real core_ns = 0.6734;
  real vin_ns = 13.468;
  logic clk_core = 0;
  logic vin_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_ns));
    forever #(core_ns / 2.0) clk_core = ~clk_core;
  end

  // vin_hold stops vin_clk at its next high phase
  bit vin_hold = 0;

  initial begin
    void'($value$plusargs("vin_ns=%f", vin_ns));
    #(0.31);
    forever begin
      #(vin_ns / 2.0);
      if (!(vin_hold && vin_clk)) vin_clk = ~vin_clk;
    end
  end

  // dut
  logic         rst_core_n = 0;
  logic         rst_vin_n = 0;
  logic [19:0]  vin_data;
  logic         mreq_valid;
  logic         mreq_ready;
  logic         mreq_write;
  logic [35:0]  mreq_addr;
  logic [3:0]   mreq_beats;
  logic [1:0]   mreq_strb;
  logic         mret_pull;
  logic         mret_valid;
  logic [127:0] mret_data;
  logic         mwr_valid;
  logic         mwr_ready;
  logic [127:0] mwr_data;
  logic         mwr_last;
  logic         mdone_valid;
  logic         mflush = 0;
  logic         csr_valid = 0;
  logic         csr_write = 0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_out;

  // in capture mode the bench drives video words on clk_core instead of the source
  logic [19:0]  source_data;
  logic [19:0]  capture_data = 20'h10200;
  bit           capture_drive = 0;

  assign vin_data = capture_drive ? capture_data : source_data;

  ids_lane dut (
    .clk_core    (clk_core),
    .vin_clk     (vin_clk),
    .rst_core_n  (rst_core_n),
    .rst_vin_n   (rst_vin_n),
    .vin_data    (vin_data),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_write  (mreq_write),
    .mreq_addr   (mreq_addr),
    .mreq_beats  (mreq_beats),
    .mreq_strb   (mreq_strb),
    .mret_pull   (mret_pull),
    .mret_valid  (mret_valid),
    .mret_data   (mret_data),
    .mwr_valid   (mwr_valid),
    .mwr_ready   (mwr_ready),
    .mwr_data    (mwr_data),
    .mwr_last    (mwr_last),
    .mdone_valid (mdone_valid),
    .mflush      (mflush),
    .csr_valid   (csr_valid),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rvalid  (csr_rvalid),
    .csr_rdata   (csr_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  ids_tb_lane_memory memory (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .flush       (mflush),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_write  (mreq_write),
    .mreq_addr   (mreq_addr),
    .mreq_beats  (mreq_beats),
    .mreq_strb   (mreq_strb),
    .mret_pull   (mret_pull),
    .mret_valid  (mret_valid),
    .mret_data   (mret_data),
    .mwr_valid   (mwr_valid),
    .mwr_ready   (mwr_ready),
    .mwr_data    (mwr_data),
    .mwr_last    (mwr_last),
    .mdone_valid (mdone_valid)
  );

  ids_tb_sdi_source source (
    .clk  (vin_clk),
    .data (source_data)
  );

  ids_tb_case case_data ();

  // bench state
  string test = "workload";
  string case_name = "tie";
  int parallel = 4;
  int seed = 1;
  int errors = 0;
  int checks = 0;
  int watchdog_us = 2000;
  bit csr_busy = 0;
  bit csr_window = 0;
  bit poll_enable = 0;
  int tiles_checked;
  int full_fifo_points = 2;
  int short_lines = 4;
  int stale_latency = 2500;
  int stale_gap = 2000;
  real run_vin_ns;

  // working set of the case, as the lane should hold it; a stored size of 0 is the case's own
  int stored_width = 0;
  int stored_lines = 0;
  logic [15:0] ring_base;
  logic [27:0] tile_base [2];
  int tile_stride;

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

  // csr accesses are driven at the falling edge, and a monitor at the rising edge takes
  // the answer, since an answer must come within 4 cycles and only once

  bit csr_pending = 0;
  bit csr_answered = 0;
  int csr_age = 0;
  logic [31:0] csr_answer;

  always @(posedge clk_core) begin
    if (csr_pending) csr_age++;
    if (csr_rvalid && rst_core_n) begin
      if (!csr_pending || csr_answered) fail("csr_rvalid with no access outstanding");
      else if (csr_age >= 2 && csr_age <= 5) begin
        csr_answered = 1;
        csr_answer = csr_rdata;
      end else begin
        fail($sformatf("csr_rvalid %0d cycles after the access", csr_age - 1));
      end
    end
  end

  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit answered);
    while (csr_busy) @(negedge clk_core);
    csr_busy = 1;
    @(negedge clk_core);
    csr_valid = 1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_pending = 1;
    csr_answered = 0;
    csr_age = 0;
    @(negedge clk_core);
    csr_valid = 0;
    while (!csr_answered && csr_age < 5 && rst_core_n) @(negedge clk_core);
    answered = csr_answered;
    rdata = csr_answered ? csr_answer : '0;
    csr_pending = 0;
    csr_busy = 0;
  endtask

  task automatic csr_write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit answered;
    csr_access(1, addr, value, rdata, answered);
    if (!answered) fail($sformatf("csr write of 0x%02h not answered within 4 cycles", addr));
  endtask

  task automatic csr_read_reg(input logic [7:0] addr, output logic [31:0] value);
    bit answered;
    csr_access(0, addr, '0, value, answered);
    if (!answered) fail($sformatf("csr read of 0x%02h not answered within 4 cycles", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    csr_read_reg(addr, value);
    checks++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, addr, value, expected, mask));
  endtask

  // a tile burst may be completed with no strobe only when job_abort cut it, so the rebuild must
  // already count as failed with none running; STATUS is read as soon as the memory takes it
  int zero_strobe_seen = 0;

  initial forever begin
    int bursts;
    logic [31:0] status;
    bit answered;
    wait (memory.zero_strobe_bursts != zero_strobe_seen);
    bursts = memory.zero_strobe_bursts;
    csr_access(0, STATUS, '0, status, answered);
    checks++;
    if (!answered)
      fail("STATUS not read after a tile burst with no strobe");
    else if (!status[1] || status[3])
      fail($sformatf("tile burst with no strobe while STATUS reads 0x%08h, with no aborted rebuild", status));
    zero_strobe_seen = bursts;
  end

  // read order of a rebuild start. The window loader and the field fetch alternate while both
  // wait, and both have requests ready as a rebuild starts. The first eight reads of a rebuild
  // hold at most 52 beats, so the 64-beat return region never holds one back when the lane was
  // idle before them, and they must alternate between the search plane and the YC plane. A
  // rebuild reads the YC plane of its field n and the search planes of the buffers either side,
  // so a read outside those buffers starts the next rebuild.
  localparam int OPENING_READS = 8;
  localparam int IDLE_CYCLES = 1000;

  longint core_cycle = 0;
  int owed_beats = 0;
  longint last_return = 0;
  bit rebuild_known = 0;
  logic [1:0] rebuild_buffer;
  bit rebuild_watched = 0;
  int rebuild_reads;
  bit last_search;
  int opening_checked = 0;

  always @(posedge clk_core) begin
    bit search;
    logic [1:0] buffer;
    bit next_rebuild;
    string plane;
    core_cycle++;
    if (!rst_core_n || mflush) begin
      owed_beats = 0;
      rebuild_known = 0;
    end else begin
      if (mret_valid) begin
        owed_beats--;
        last_return = core_cycle;
      end
      if (memory.request_pulse && mreq_valid && !mreq_write) begin
        search = mreq_addr[17:16] == 2'b11;
        buffer = mreq_addr[19:18];
        next_rebuild = !rebuild_known ||
                       (search ? buffer != rebuild_buffer - 2'd1 && buffer != rebuild_buffer + 2'd1
                               : buffer != rebuild_buffer);
        if (next_rebuild) begin
          rebuild_known = 1;
          rebuild_buffer = search ? buffer + 2'd1 : buffer;
          rebuild_reads = 0;
          rebuild_watched = owed_beats == 0 && core_cycle - last_return >= IDLE_CYCLES;
          if (rebuild_watched) begin
            checks++;
            opening_checked++;
          end
        end else if (rebuild_watched && rebuild_reads < OPENING_READS && search == last_search) begin
          plane = search ? "search" : "YC";
          fail($sformatf("reads %0d and %0d of a rebuild both come from the %s plane, where the %s alternate",
                         rebuild_reads, rebuild_reads + 1, plane, "loader and the field fetch"));
          rebuild_watched = 0;
        end
        rebuild_reads++;
        last_search = search;
        owed_beats += int'(mreq_beats) + 1;
      end
    end
  end

  // resets, asserted between edges and released at a falling clk_core edge

  task automatic reset_both(input real length_ns);
    rst_core_n = 0;
    rst_vin_n = 0;
    #(length_ns);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_vin_n = 1;
  endtask

  // the synchronized release takes two edges, and an input driven at the next falling edge is
  // taken in the first cycle after the reset
  task automatic wait_core_release();
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_vin_release();
    @(posedge vin_clk);
    @(posedge vin_clk);
  endtask

  function automatic real min_core_reset_ns();
    return 8.0 * (vin_ns > core_ns ? vin_ns : core_ns);
  endfunction

  task automatic wait_word(input int target);
    // let a play forked just before start and set its position first
    #0;
    while (source.position < target) @(posedge vin_clk);
  endtask

  // case set-up

  task automatic load_case(input string name);
    case_name = name;
    case_data.load(name, parallel);
    source.load({case_data.folder, "/vin.hex"}, case_data.value(case_data.INFO_WORDS));
    ring_base = case_data.ring_base;
    tile_base = case_data.tile_base;
    tile_stride = 160;
    for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++)
      if (case_data.regs[index][39:32] == TILE_STRIDE) tile_stride = int'(case_data.regs[index][11:0]);
  endtask

  task automatic set_windows();
    int width;
    int lines;
    longint yc_beats;
    longint search_beats;
    longint tile_beats;
    logic [35:0] base;
    width = stored_width > 0 ? stored_width : case_data.value(case_data.INFO_IN_WIDTH);
    lines = stored_lines > 0 ? stored_lines : case_data.value(case_data.INFO_IN_LINES);
    yc_beats = 320 * (lines - 1) + (width + 5) / 6;
    search_beats = 240 * ((lines + 1) / 2 - 1) + width / 8;
    tile_beats = tile_stride * (case_data.value(case_data.INFO_OUT_LINES) - 1) +
                 (case_data.value(case_data.INFO_OUT_WIDTH) + 5) / 6;
    memory.clear_windows();
    // writes stay inside each plane's extent, reads inside the four ring buffers
    for (int buffer = 0; buffer < 4; buffer++) begin
      base = {ring_base, 20'h0} + 36'(buffer) * 36'h40000;
      memory.add_window(base, base + 36'(yc_beats) - 1, 0);
      memory.add_window(base + 36'h30000, base + 36'h30000 + 36'(search_beats) - 1, 0);
      memory.add_window(base, base + 36'h3FFFF, 1);
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      base = {tile_base[buffer], 8'h0};
      memory.add_window(base, base + 36'(tile_beats) - 1, 0, 1);
    end
  endtask

  // register records of the case, with the bases of this run in place of the case's
  task automatic configure(input bit commit);
    logic [7:0] addr;
    logic [31:0] value;
    for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++) begin
      addr = case_data.regs[index][39:32];
      value = case_data.regs[index][31:0];
      case (addr)
        RING_BASE: value = 32'(ring_base);
        TILE_BASE0: value = 32'(tile_base[0]);
        TILE_BASE1: value = 32'(tile_base[1]);
        TILE_STRIDE: value = 32'(tile_stride);
        IN_WIDTH: value = stored_width > 0 ? 32'(stored_width) : value;
        IN_LINES: value = stored_lines > 0 ? 32'(stored_lines) : value;
        CTRL: value = commit ? value : (value & ~32'h2);
        default: ;
      endcase
      csr_write_reg(addr, value);
    end
    set_windows();
  endtask

  // memory checks

  function automatic bit compare_beat(input logic [35:0] addr, input logic [15:0] strobe,
                                      input logic [127:0] expected, input string what, inout int shown);
    logic [127:0] actual;
    actual = memory.read_beat(addr);
    for (int index = 0; index < 16; index++) begin
      if (strobe[index] && actual[8 * index +: 8] != expected[8 * index +: 8]) begin
        if (shown < 8)
          $display("BENCH FAIL %s: beat 0x%09h reads %032h, expected %032h (strobe %04h)",
                   what, addr, actual, expected, strobe);
        shown++;
        return 0;
      end
    end
    return 1;
  endfunction

  // field f of the case, captured into ring buffer number buffer
  function automatic void check_ring(input int f, input int buffer);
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
             {ring_base, 20'h0} + 36'(buffer) * 36'h40000;
      if (!compare_beat(addr, record[191:176], record[127:0], $sformatf("ring field %0d", f), shown)) bad++;
    end
    checks++;
    if (bad > 0) begin
      errors++;
      $display("BENCH FAIL ring field %0d of case %s in buffer %0d: %0d of %0d beats differ",
               f, case_name, buffer, bad, per_field);
    end else begin
      $display("ring field %0d of case %s in buffer %0d matches (%0d beats)", f, case_name, buffer, per_field);
    end
  endfunction

  // rebuild j of the case, written to tile buffer number buffer. A width and a line count other
  // than 0 check a tile of that size, which holds the case's pixels of its top left corner
  function automatic void check_tile(input int j, input int buffer, input int width = 0, input int lines = 0);
    int per_rebuild;
    int shown;
    int bad;
    int beats;
    int case_buffer;
    int case_stride;
    int line;
    int beat;
    longint offset;
    logic [191:0] record;
    logic [127:0] expected;
    logic [35:0] addr;
    per_rebuild = case_data.value(case_data.INFO_TILE_PER_REBUILD);
    case_buffer = case_data.value(case_data.INFO_FIRST_TILE) ^ (j & 1);
    case_stride = 160;
    for (int index = 0; index < case_data.value(case_data.INFO_REGS); index++)
      if (case_data.regs[index][39:32] == TILE_STRIDE) case_stride = int'(case_data.regs[index][11:0]);
    shown = 0;
    bad = 0;
    beats = 0;
    for (int index = j * per_rebuild; index < (j + 1) * per_rebuild; index++) begin
      record = case_data.tile[index];
      offset = longint'(record[167:132]) - longint'({case_data.tile_base[case_buffer], 8'h0});
      line = int'(offset / case_stride);
      beat = int'(offset % case_stride);
      expected = record[127:0];
      if (width > 0) begin
        if (line >= lines || beat >= (width + 5) / 6) continue;
        // slot t at bit 64 (t div 3) + 20 (t mod 3)
        for (int slot = width - 6 * beat; slot < 6; slot++) expected[64 * (slot / 3) + 20 * (slot % 3) +: 20] = '0;
      end
      addr = {tile_base[buffer], 8'h0} + 36'(line * tile_stride + beat);
      beats++;
      if (!compare_beat(addr, record[191:176], expected, $sformatf("tile of rebuild %0d", j), shown)) bad++;
    end
    checks++;
    tiles_checked++;
    if (bad > 0 || beats == 0) begin
      errors++;
      $display("BENCH FAIL tile of rebuild %0d of case %s in buffer %0d: %0d of %0d beats differ",
               j, case_name, buffer, bad, beats);
    end else begin
      $display("tile of rebuild %0d of case %s in buffer %0d matches (%0d beats)", j, case_name, buffer, beats);
    end
  endfunction

  // stream of a case

  int first_sequence;
  int first_tile;
  int completed_before;
  int completed_now;
  bit stream_done;

  task automatic read_status(output logic [31:0] status);
    csr_read_reg(STATUS, status);
  endtask

  // sequence and tile buffer that the next run of the case will use
  task automatic note_start(input bit fresh);
    logic [31:0] status;
    logic [31:0] info;
    read_status(status);
    csr_read_reg(FIELD_INFO, info);
    first_sequence = fresh ? 0 : (int'(info[7:0]) + 1) % 256;
    first_tile = 1 - int'(status[2]);
    completed_before = int'(status[15:8]);
  endtask

  // each field's buffer is checked just before the field four later overwrites it
  task automatic ring_watch(input int first_word);
    int fields;
    int target;
    fields = case_data.value(case_data.INFO_FIELDS);
    for (int f = 0; f < fields; f++) begin
      if (f + 4 < fields) begin
        target = first_word + case_data.field_word(f + 4) +
                 case_data.value(case_data.INFO_VBLANK) * case_data.value(case_data.INFO_LINE_TOTAL) - 8;
        while (!stream_done && source.position < target) @(posedge vin_clk);
      end else begin
        while (!stream_done) @(posedge vin_clk);
        repeat (200) @(posedge clk_core);
      end
      if (stream_done && f + 4 < fields && source.position < first_word + case_data.field_word(f + 4)) break;
      check_ring(f, (first_sequence + f) % 4);
    end
  endtask

  // a rebuild's tile is checked as soon as STATUS counts it complete
  task automatic tile_watch(input int rebuilds);
    logic [31:0] status;
    int done;
    int grace;
    done = 0;
    grace = 0;
    while (done < rebuilds) begin
      repeat (1500) @(posedge clk_core);
      if (stream_done) grace++;
      if (grace > 20) begin
        fail($sformatf("%0d of %0d rebuilds of case %s complete 30000 cycles after the stream",
                       done, rebuilds, case_name));
        break;
      end
      if (!poll_enable) continue;
      read_status(status);
      completed_now = int'(status[15:8]);
      while (done < rebuilds && ((completed_now - completed_before) & 255) > done) begin
        check_tile(done, (first_tile + done) % 2);
        done++;
      end
    end
  endtask

  // plays the whole stream of the loaded case and checks rings, tiles and status
  task automatic run_case(input bit fresh, input bit exact_status, input int first_word = 0,
                          input bit noted = 0);
    int words;
    int rebuilds;
    logic [31:0] status;
    logic [31:0] info;
    words = case_data.value(case_data.INFO_WORDS);
    rebuilds = case_data.value(case_data.INFO_REBUILDS);
    if (!noted) note_start(fresh);
    stream_done = 0;
    poll_enable = 1;
    tiles_checked = 0;
    fork
      begin
        source.play(first_word, words - first_word);
        stream_done = 1;
      end
      ring_watch(0);
      tile_watch(rebuilds);
    join
    poll_enable = 0;
    if (tiles_checked != rebuilds) fail($sformatf("%0d of %0d rebuilds checked", tiles_checked, rebuilds));
    if (exact_status) begin
      expect_reg(STATUS, 32'hFFFF_FFFF, case_data.info[case_data.INFO_STATUS], "final STATUS");
      expect_reg(FIELD_INFO, 32'h1FF, case_data.info[case_data.INFO_FIELD_INFO], "final FIELD_INFO");
    end else begin
      read_status(status);
      csr_read_reg(FIELD_INFO, info);
      checks++;
      if (((int'(status[15:8]) - completed_before) & 255) != rebuilds)
        fail($sformatf("STATUS 0x%08h counts %0d rebuilds completed in the replay, expected %0d", status,
                       (int'(status[15:8]) - completed_before) & 255, rebuilds));
      checks++;
      if (status[1] != case_data.info[case_data.INFO_STATUS][1] ||
          info[8] != case_data.info[case_data.INFO_FIELD_INFO][8])
        fail($sformatf("after the stream STATUS 0x%08h FIELD_INFO 0x%03h, expected LAST_FAILED %0d parity %0d",
                       status, info, case_data.info[case_data.INFO_STATUS][1],
                       case_data.info[case_data.INFO_FIELD_INFO][8]));
    end
  endtask

  task automatic report_search();
    logic [31:0] value;
    int minimum;
    csr_read_reg(SEARCH_MAX, value);
    $display("FIGURE search_cycles %0d", value[11:0]);
    minimum = 17 * 32 + (17 + parallel - 1) / parallel;
    checks++;
    if (value[11:0] > SEARCH_LIMIT || value[11:0] < minimum)
      fail($sformatf("SEARCH_MAX %0d outside %0d to %0d", value[11:0], minimum, SEARCH_LIMIT));
  endtask

  // start of a run: both resets, then the case's registers

  task automatic start_case(input string name);
    load_case(name);
    reset_both(min_core_reset_ns());
    wait_core_release();
    configure(1);
  endtask

  // tests

  task automatic test_case();
    start_case(case_name);
    run_case(1, 1);
    report_search();
  endtask

  // reads answered up to +read_latency cycles late. At 1,500 the rebuild of field 1 still runs
  // when field 4 starts and overwrites field 0, so it fails as an overrun and field 2 is refused
  // because a rebuild was running at its field start. The rebuild of field 3 is then the only
  // one to complete, into tile buffer 1.
  task automatic test_latency();
    int line_total;
    int vblank;
    int words;
    int first_rebuilt;
    int waited;
    logic [31:0] status;
    logic [31:0] info;
    start_case(case_name);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    words = case_data.value(case_data.INFO_WORDS);
    first_rebuilt = case_data.value(case_data.INFO_FIRST_REBUILT);
    checks++;
    if (case_data.value(case_data.INFO_FIELDS) != 6 || first_rebuilt != 1 ||
        case_data.info[case_data.INFO_STATUS] != 32'h0001_0304)
      fail($sformatf("case %s is not one of six fields whose rebuilds of fields 1 to 3 complete", case_name));
    note_start(1);
    stream_done = 0;
    fork
      begin
        source.play(0, words);
        stream_done = 1;
      end
      ring_watch(0);
      begin
        // after the start of field 4: field 0 failed for want of field -1, then the overrun and
        // the refusal
        wait_word(case_data.field_word(4) + (vblank + 1) * line_total);
        repeat (200) @(posedge clk_core);
        csr_read_reg(FIELD_INFO, info);
        read_status(status);
        checks++;
        if (info[7:0] != 4)
          fail($sformatf("FIELD_INFO 0x%03h after the first line of field 4, expected sequence 4", info[8:0]));
        else if (status[15:8] != 0)
          fail($sformatf("STATUS 0x%08h: the rebuild of field 1 ended before field 4 started, so no overrun is reached",
                         status));
        else if (status[23:0] != 24'h030002)
          fail($sformatf("STATUS 0x%08h after the overrun at the start of field 4, expected fields 0, 1 and 2 failed",
                         status));

        // the rebuild of field 3, launched at the start of field 5, completes and flips TILE
        wait (stream_done);
        waited = 0;
        do begin
          repeat (1000) @(posedge clk_core);
          waited += 1000;
          read_status(status);
        end while (status[15:8] == 0 && waited < 60000);
        check_tile(3 - first_rebuilt, 1);
      end
    join
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0003_0104, "STATUS after the rebuild of field 3");
    expect_reg(FIELD_INFO, 32'h1FF, case_data.info[case_data.INFO_FIELD_INFO], "final FIELD_INFO");
    report_search();
  endtask

  // stalls writes so that the input FIFO fills, then resets the vin domain in mid-field
  task automatic test_reset_vin();
    int stop_word;
    int restart_word;
    start_case(case_name);
    note_start(1);
    stop_word = case_data.field_word(2) +
                (case_data.value(case_data.INFO_VBLANK) + 5) * case_data.value(case_data.INFO_LINE_TOTAL);
    fork
      source.play(0, stop_word);
    join_none
    wait_word(stop_word - 2 * case_data.value(case_data.INFO_LINE_TOTAL));
    memory.write_ready_pct = 0;
    wait_word(stop_word - 1);
    rst_vin_n = 0;
    source.stop();
    memory.write_ready_pct = 60;
    repeat (10) @(posedge vin_clk);
    check_ring(0, 0);
    check_ring(1, 1);
    memory.clear_memory();
    csr_write_reg(CTRL, 32'h3);

    // the stream resumes at the SAV of the field's last blanking line, the only TRS with V set
    // before its first active line
    restart_word = (case_data.value(case_data.INFO_VBLANK) - 1) * case_data.value(case_data.INFO_LINE_TOTAL) +
                   case_data.value(case_data.INFO_LINE_TOTAL) - 4 - case_data.value(case_data.INFO_STREAM_WIDTH);
    // the reset takes one sequence number of its own, so the replay starts two above the cut field
    note_start(0);
    first_sequence = (first_sequence + 1) % 256;
    @(negedge vin_clk);
    rst_vin_n = 1;
    wait_vin_release();
    run_case(0, 0, restart_word, 1);
    report_search();

    run_vin_ns = vin_ns;
    vin_ns = 4.0 * core_ns;
    reset_vin_stalled();
    vin_ns = run_vin_ns;
    lost_word_phase(case_name);
  endtask

  // rst_vin_n in field 1 while the writer is held in a burst by stalled writes, and the stream
  // goes on. The rest of the cut field must stay out of the input FIFO: the FIFO is then empty
  // when field 2 starts, and the start of field 2 is kept although its later lines overflow.
  task automatic reset_vin_stalled();
    int line_total;
    int vblank;
    logic [31:0] info;
    start_case(case_name);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    fork
      source.play(0, case_data.field_word(2) + (vblank + 5) * line_total);
    join_none
    wait_word(case_data.field_word(1) + (vblank + 2) * line_total);
    memory.write_ready_pct = 0;
    wait_word(case_data.field_word(1) + (vblank + 4) * line_total);
    @(posedge vin_clk);
    #(vin_ns / 4.0);
    rst_vin_n = 0;
    #(8.0 * vin_ns);
    @(negedge vin_clk);
    rst_vin_n = 1;

    // writes stay stalled until field 2 has sent three lines
    wait_word(case_data.field_word(2) + (vblank + 3) * line_total);
    memory.write_ready_pct = 60;
    repeat (600) @(posedge clk_core);
    csr_read_reg(FIELD_INFO, info);
    checks++;
    if (info[8:0] != {case_data.info[case_data.INFO_FIRST_PARITY][0], 8'd3})
      fail($sformatf("FIELD_INFO 0x%03h after rst_vin_n with stalled writes, expected sequence 3 of parity %0d",
                     info[8:0], case_data.info[case_data.INFO_FIRST_PARITY][0]));
    source.stop();
  endtask

  // resets clk_core while a rebuild reads and the writer has beats queued
  task automatic test_reset_core();
    int stop_word;
    logic [31:0] value;
    bit answered;
    start_case(case_name);
    stop_word = case_data.field_word(3) +
                (case_data.value(case_data.INFO_VBLANK) + 4) * case_data.value(case_data.INFO_LINE_TOTAL);
    fork
      source.play(0, case_data.value(case_data.INFO_WORDS));
    join_none
    wait_word(stop_word);
    memory.write_ready_pct = 0;
    memory.return_pct = 10;
    repeat (200) @(posedge clk_core);
    rst_core_n = 0;
    #(min_core_reset_ns());
    source.stop();
    memory.write_ready_pct = 60;
    memory.return_pct = 80;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_core_release();
    csr_access(0, CTRL, '0, value, answered);
    checks++;
    if (!answered || value != 0) fail($sformatf("CTRL read in the first cycle after reset: answered %0d value 0x%08h",
                                                answered, value));
    memory.clear_memory();
    configure(1);
    run_case(1, 1);
    report_search();

    // rst_core_n with the input FIFO full, landing in the vin_clk cycle that offers the last word
    // of a line and in the one that offers its line-end marker; no word refused during the clear
    // may fail a later line. A third point, one cycle later, fails on the current RTL and runs only
    // with +full_fifo_points=3.
    void'($value$plusargs("full_fifo_points=%d", full_fifo_points));
    for (int point = 0; point < full_fifo_points; point++) reset_core_full_fifo(point);
  endtask

  task automatic reset_core_full_fifo(input int point);
    int line_total;
    int vblank;
    int eav_word;
    logic [31:0] info;
    logic [31:0] status;
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    memory.clear_memory();
    configure(1);

    // writes stall from the second active line, so the FIFO is full well before the reset
    fork
      source.play(0, case_data.value(case_data.INFO_WORDS));
    join_none
    wait_word(case_data.field_word(0) + (vblank + 1) * line_total);
    memory.write_ready_pct = 0;
    eav_word = case_data.field_word(0) + (vblank + 7) * line_total;
    wait_word(eav_word + 3);
    repeat (point + 1) @(posedge vin_clk);
    #(vin_ns / 2.0);
    rst_core_n = 0;
    #(min_core_reset_ns());
    source.stop();
    memory.write_ready_pct = 60;
    @(negedge clk_core);
    rst_core_n = 1;
    wait_core_release();

    // fields 0 to 2 again and the start of field 3, which must launch the rebuild of field 1
    memory.clear_memory();
    configure(1);
    source.play(0, case_data.field_word(3) + (vblank + 1) * line_total);
    repeat (400) @(posedge clk_core);
    csr_read_reg(FIELD_INFO, info);
    read_status(status);
    checks++;
    if (info[7:0] != 3)
      fail($sformatf("full FIFO point %0d: field sequence %0d after rst_core_n, expected 3", point, info[7:0]));
    checks++;
    if (!status[3] || status[23:8] != 16'h0100)
      fail($sformatf("full FIFO point %0d: STATUS 0x%08h, expected the rebuild of field 1 running", point,
                     status));
    for (int f = 0; f < 3; f++) check_ring(f, f);
  endtask

  // mflush in mid-traffic, as the top raises it for rst_fab_n
  task automatic test_flush();
    int stop_word;
    logic [31:0] status;
    start_case(case_name);
    stop_word = case_data.field_word(3) +
                (case_data.value(case_data.INFO_VBLANK) + 4) * case_data.value(case_data.INFO_LINE_TOTAL);
    fork
      source.play(0, case_data.value(case_data.INFO_WORDS));
    join_none
    wait_word(stop_word);
    memory.write_ready_pct = 20;
    memory.return_pct = 10;
    repeat (200) @(posedge clk_core);
    @(negedge clk_core);
    mflush = 1;
    repeat (40) @(negedge clk_core);
    mflush = 0;
    memory.write_ready_pct = 60;
    memory.return_pct = 80;
    source.stop();
    repeat (50) @(posedge clk_core);
    read_status(status);
    checks++;
    if (!status[1] || status[3]) fail($sformatf("STATUS 0x%08h after mflush: the rebuild should have failed", status));
    memory.clear_memory();
    csr_write_reg(CTRL, 32'h3);
    run_case(0, 0);
    report_search();
    stale_read_phase("lanes/lane1");
  endtask

  // reads answered 2,500 cycles after they are taken and an 8 x 4 tile, so that a rebuild ends
  // with reads of its loader and field fetch still in flight. The starts of fields 4 and 5 are
  // held back until the rebuild before has ended and then come about 2,000 cycles later, before
  // those reads return. Every rebuild must still write the tile of its own three fields. vin_clk
  // runs at four clk_core cycles to keep the phase short.
  task automatic stale_read_phase(input string name);
    int line_total;
    int vblank;
    int words;
    int first_rebuilt;
    int next_word;
    int hold_word;
    int waited;
    int latency;
    int latency_min;
    int resume_cycles;
    logic [31:0] status;
    void'($value$plusargs("stale_latency=%d", stale_latency));
    void'($value$plusargs("stale_gap=%d", stale_gap));
    run_vin_ns = vin_ns;
    vin_ns = 4.0 * core_ns;
    load_case(name);
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    csr_write_reg(OUT_WIDTH, 32'd8);
    csr_write_reg(OUT_LINES, 32'd4);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    words = case_data.value(case_data.INFO_WORDS);
    first_rebuilt = case_data.value(case_data.INFO_FIRST_REBUILT);
    resume_cycles = int'(real'(16 + line_total - case_data.value(case_data.INFO_STREAM_WIDTH)) * vin_ns /
                         core_ns);
    latency = memory.read_latency;
    latency_min = memory.read_latency_min;
    memory.read_latency = stale_latency;
    memory.read_latency_min = stale_latency;
    next_word = 0;

    // fields 0 to 3 play through. The source then stops 16 words before the end of the last
    // blanking line of fields 4 and 5 until the rebuild before has ended
    for (int j = 0; j < 3; j++) begin
      if (j < 2) begin
        hold_word = case_data.field_word(first_rebuilt + j + 3) + vblank * line_total - 16;
        source.play(next_word, hold_word - next_word);
        next_word = hold_word;
      end else begin
        source.play(next_word, words - next_word);
      end
      waited = 0;
      do begin
        repeat (20) @(posedge clk_core);
        waited += 20;
        read_status(status);
      end while (int'(status[15:8]) != j + 1 && waited < 60000);
      checks++;
      if (int'(status[15:8]) != j + 1 || status[3]) begin
        fail($sformatf("STATUS 0x%08h %0d cycles after the source stopped, expected the rebuild of field %0d completed",
                       status, waited, first_rebuilt + j));
        break;
      end
      check_tile(j, (j + 1) % 2, 8, 4);
      if (j < 2) begin
        repeat (stale_gap - resume_cycles) @(posedge clk_core);
        checks++;
        if (owed_beats == 0)
          fail($sformatf("no read in flight as field %0d starts, so no rebuild meets the returns of the one before",
                         first_rebuilt + j + 3));
        $display("field %0d starts with %0d read beats of the rebuild of field %0d in flight",
                 first_rebuilt + j + 3, owed_beats, first_rebuilt + j);
      end
    end
    memory.read_latency = latency;
    memory.read_latency_min = latency_min;
    vin_ns = run_vin_ns;
  endtask

  // a field start in the middle of a reconfiguration keeps the old set until commit
  task automatic test_commit();
    logic [15:0] new_ring_base;
    logic [27:0] new_tile_base [2];
    int new_stride;
    int words;
    int line_total;
    int vblank;
    logic [31:0] status;
    start_case(case_name);
    words = case_data.value(case_data.INFO_WORDS);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    new_ring_base = ring_base + 16'h0011;
    new_tile_base[0] = tile_base[1] + 28'h00123;
    new_tile_base[1] = tile_base[0] + 28'h00456;
    // a stride of 4093 beats carries out of the low 12 bits of the line address on every line
    new_stride = 4093;
    note_start(1);
    stream_done = 0;
    poll_enable = 1;
    tiles_checked = 0;
    fork
      begin
        source.play(0, words);
        stream_done = 1;
      end
      ring_watch(0);
      tile_watch(case_data.value(case_data.INFO_REBUILDS));
      begin
        // one register written before each of fields 2 and 3 starts, two after
        wait_word(case_data.field_word(2) + (vblank - 1) * line_total);
        csr_write_reg(TILE_BASE0, 32'(new_tile_base[0]));
        wait_word(case_data.field_word(2) + (vblank + 1) * line_total);
        csr_write_reg(TILE_STRIDE, 32'(new_stride));
        wait_word(case_data.field_word(3) + (vblank - 1) * line_total);
        csr_write_reg(RING_BASE, 32'(new_ring_base));
        wait_word(case_data.field_word(3) + (vblank + 1) * line_total);
        csr_write_reg(TILE_BASE1, 32'(new_tile_base[1]));
        read_status(status);
        checks++;
        if (status[0]) fail("COMMIT_PENDING set with no commit written");
      end
    join
    poll_enable = 0;
    expect_reg(STATUS, 32'hFFFF_FFFF, case_data.info[case_data.INFO_STATUS], "STATUS with the old set");

    // commit, then the whole stream again with the new set
    csr_write_reg(CTRL, 32'h3);
    expect_reg(STATUS, 32'h1, 32'h1, "COMMIT_PENDING after commit");
    ring_base = new_ring_base;
    tile_base = new_tile_base;
    tile_stride = new_stride;
    set_windows();
    memory.clear_memory();
    run_case(0, 0);
    expect_reg(STATUS, 32'h1, 32'h0, "COMMIT_PENDING after the field start");
    report_search();
    enable_pause_phase("lanes/lane1");
  endtask

  // polls STATUS until no rebuild runs
  task automatic wait_idle(output logic [31:0] status, input string what);
    int waited;
    waited = 0;
    do begin
      repeat (20) @(posedge clk_core);
      waited += 20;
      read_status(status);
    end while (status[3] && waited < 60000);
    checks++;
    if (status[3]) fail($sformatf("STATUS 0x%08h: a rebuild still runs %0d cycles %s", status, waited, what));
  endtask

  // CTRL.ENABLE is 0 from the blanking after field 5 to the blanking after field 7, so that
  // fields 6 and 7, the case's fields 0 and 1 again, are ignored, and fields 8 to 11 are the
  // case's fields 2 to 5. No rebuild may take fields from both sides of the pause. The start of
  // field 8 may rebuild field 4 from fields 3 to 5 or count it failed, the starts of fields 9 and
  // 10 must each count a failed field and launch nothing, and the start of field 11 rebuilds
  // field 9 from fields 8 to 10. vin_clk runs at four clk_core cycles, and each field start from
  // field 3 on waits in the blanking until no rebuild runs.
  task automatic enable_pause_phase(input string name);
    int line_total;
    int vblank;
    int words;
    int first_rebuilt;
    int next_word;
    int hold_word;
    int resume_sequence;
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] info;
    run_vin_ns = vin_ns;
    vin_ns = 4.0 * core_ns;
    load_case(name);
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    words = case_data.value(case_data.INFO_WORDS);
    first_rebuilt = case_data.value(case_data.INFO_FIRST_REBUILT);

    // fields 0 to 5 with their rebuilds, then ENABLE cleared in the trailing blanking
    next_word = 0;
    for (int f = 3; f < 6; f++) begin
      hold_word = case_data.field_word(f) + vblank * line_total - 16;
      source.play(next_word, hold_word - next_word);
      next_word = hold_word;
      wait_idle(status, $sformatf("before field %0d", f));
    end
    source.play(next_word, words - next_word);
    wait_idle(status, "after field 5");
    expect_reg(STATUS, 32'hFFFF_FFFF, case_data.info[case_data.INFO_STATUS], "STATUS before the pause");
    csr_write_reg(CTRL, 32'h0);

    // fields 6 and 7 ignored, ENABLE set again after the EAV that ends field 7
    next_word = case_data.field_word(2) + 8;
    source.play(0, next_word);
    csr_write_reg(CTRL, 32'h1);

    resume_sequence = 0;
    for (int f = 8; f < 12; f++) begin
      hold_word = case_data.field_word(f - 6) + vblank * line_total - 16;
      source.play(next_word, hold_word - next_word);
      wait_idle(earlier, $sformatf("before field %0d", f));
      next_word = case_data.field_word(f - 6) + (vblank + 1) * line_total + 8;
      source.play(hold_word, next_word - hold_word);
      repeat (400) @(posedge clk_core);
      read_status(status);
      csr_read_reg(FIELD_INFO, info);
      checks++;
      if (f == 8) begin
        // the numbering may skip one over the pause
        resume_sequence = int'(info[7:0]);
        if (resume_sequence != 6 && resume_sequence != 7)
          fail($sformatf("FIELD_INFO 0x%03h at field 8 after the pause, expected sequence 6 or 7", info[8:0]));
      end else if (int'(info[7:0]) != resume_sequence + f - 8) begin
        fail($sformatf("FIELD_INFO 0x%03h at field %0d, expected sequence %0d", info[8:0], f,
                       resume_sequence + f - 8));
      end
      checks++;
      if (f == 8 && (status[15:8] != earlier[15:8] || status[23:16] != earlier[23:16] + 8'(!status[3])))
        fail($sformatf("STATUS 0x%08h after the start of field 8, 0x%08h before it: no rebuild launched or failed",
                       status, earlier));
      if ((f == 9 || f == 10) &&
          (status[3] || status[15:8] != earlier[15:8] || status[23:16] != earlier[23:16] + 8'd1))
        fail($sformatf("STATUS 0x%08h after the start of field %0d, 0x%08h before it: %s", status, f, earlier,
                       "expected one failed field and no rebuild of fields from both sides of the pause"));
      if (f == 11 && (!status[3] || status[23:8] != earlier[23:8]))
        fail($sformatf("STATUS 0x%08h after the start of field 11, 0x%08h before it: %s", status, earlier,
                       "expected the rebuild of field 9 running"));
      if (f == 10) check_ring(2, resume_sequence % 4);
    end

    // the rebuild of field 9 is the case's rebuild of its field 3
    source.play(next_word, words - next_word);
    wait_idle(status, "after field 11");
    checks++;
    if (status[15:8] != earlier[15:8] + 8'd1)
      fail($sformatf("STATUS 0x%08h after the stream, 0x%08h before field 11: the rebuild of field 9 did not complete",
                     status, earlier));
    else
      check_tile(3 - first_rebuilt, 1 - int'(earlier[2]));
    vin_ns = run_vin_ns;
  endtask

  // mwr_ready is held low from active line 3 of field 3 until ten lines after its last line, in a
  // blanking that is stretched so that writes resume long before field 4. The full input FIFO
  // loses words up to the end of field 3, its last line end markers among them. Field 3 fails,
  // field 4 is whole, and the start of field 7 (the case's field 1 again) launches the rebuild of
  // field 5 from fields 4 to 6. vin_clk runs at four clk_core cycles to keep the phase short.
  task automatic lost_word_phase(input string name);
    int line_total;
    int vblank;
    int words;
    int hold_word;
    logic [31:0] status;
    run_vin_ns = vin_ns;
    vin_ns = 4.0 * core_ns;
    load_case(name);
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    words = case_data.value(case_data.INFO_WORDS);

    hold_word = case_data.field_word(4) + 8;
    fork
      source.play(0, hold_word);
      begin
        wait_word(case_data.field_word(3) + (vblank + 3) * line_total);
        memory.write_ready_pct = 0;
      end
    join
    repeat (10 * line_total) @(posedge vin_clk);
    memory.write_ready_pct = 60;

    // the rebuild of field 1 ends before field 4, whose start would overrun it
    wait_idle(status, "after writes resumed");
    repeat (4 * line_total) @(posedge vin_clk);
    source.play(hold_word, words - hold_word);
    source.play(0, case_data.field_word(1) + (vblank + 1) * line_total + 8);
    repeat (400) @(posedge clk_core);
    check_tile(0, 1);
    check_ring(4, 0);
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0004_010E, "STATUS after the start of field 7, fields 0 and 2 to 4 failed");
    vin_ns = run_vin_ns;
  endtask

  // in ring buffer number buffer, the pixels that a sent line lacks must read 0, and the lines
  // that the field did not send must keep what the buffer held, which is unwritten memory here
  function automatic void check_missing(input int buffer, input int width, input int lines, input int stream_width,
                                        input int stream_lines);
    logic [35:0] base;
    logic [127:0] expected;
    int shown;
    int bad_pixels;
    int bad_lines;
    int pixel_beats;
    int line_beats;
    base = {ring_base, 20'h0} + 36'(buffer) * 36'h40000;
    shown = 0;
    bad_pixels = 0;
    bad_lines = 0;
    pixel_beats = 0;
    line_beats = 0;
    for (int y = 0; y < lines; y++) begin
      expected = y < stream_lines ? '0 : memory.POISON;
      for (int beat = y < stream_lines ? (stream_width + 5) / 6 : 0; beat < (width + 5) / 6; beat++) begin
        if (y < stream_lines) pixel_beats++;
        else line_beats++;
        if (!compare_beat(base + 36'(320 * y + beat), 16'hFFFF, expected,
                          y < stream_lines ? "missing YC pixels" : "YC line not sent", shown)) begin
          if (y < stream_lines) bad_pixels++;
          else bad_lines++;
        end
      end
      for (int beat = y < stream_lines ? stream_width / 8 : 0; beat < width / 8; beat++) begin
        if (y < stream_lines) pixel_beats++;
        else line_beats++;
        if (!compare_beat(base + 36'h30000 + 36'(240 * (y / 2) + beat), y % 2 == 0 ? 16'h00FF : 16'hFF00, expected,
                          y < stream_lines ? "missing search pixels" : "search line not sent", shown)) begin
          if (y < stream_lines) bad_pixels++;
          else bad_lines++;
        end
      end
    end
    checks++;
    if (bad_pixels > 0) begin
      errors++;
      $display("BENCH FAIL %0d of %0d beats of missing pixels in buffer %0d are not 0", bad_pixels, pixel_beats,
               buffer);
    end else begin
      $display("missing pixels of buffer %0d read 0 (%0d beats)", buffer, pixel_beats);
    end
    checks++;
    if (bad_lines > 0) begin
      errors++;
      $display("BENCH FAIL %0d of %0d beats of lines not sent in buffer %0d were written", bad_lines, line_beats,
               buffer);
    end else begin
      $display("lines not sent in buffer %0d are not written (%0d beats)", buffer, line_beats);
    end
  endfunction

  // a capture-mode phase cuts field 0 after its third active line: vin_clk stops high, and one
  // blanking line of field 0 is driven on clk_core with scan_mode set and scan_en low. Its TRS
  // words must reach the video domain through the clock mux, so that the first active line of
  // field 0, played again once vin_clk runs, opens a new field of the same parity.
  task automatic capture_phase();
    int line_total;
    int vblank;
    int first_active;
    logic [31:0] info;
    start_case(case_name);
    memory.clear_memory();
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);

    // up to the EAV that ends the third active line, then blanking until the line end is written
    source.play(0, case_data.field_word(0) + (vblank + 3) * line_total + 4);
    repeat (12) @(posedge vin_clk);

    // vin_clk stops high, so the clock mux alone decides whether the video domain sees clk_core
    vin_hold = 1;
    if (!vin_clk) @(posedge vin_clk);
    #(vin_ns);
    @(posedge clk_core);
    #(core_ns / 4.0);
    capture_drive = 1;
    scan_mode = 1;
    for (int index = 0; index < line_total; index++) begin
      @(negedge clk_core);
      capture_data = source.words[case_data.field_word(0) + index];
    end
    repeat (8) begin
      @(negedge clk_core);
      capture_data = 20'h10200;
    end
    // both clocks are high at each switch, so the mux makes no edge
    @(posedge clk_core);
    #(core_ns / 4.0);
    scan_mode = 0;
    capture_drive = 0;
    vin_hold = 0;
    checks++;
    if (!vin_clk) fail("vin_clk not held high during the capture phase");

    // field 0 again from the SAV of its first active line, up to the EAV after its last
    first_active = case_data.field_word(0) + (vblank + 1) * line_total - 4 -
                   case_data.value(case_data.INFO_STREAM_WIDTH);
    source.play(first_active, case_data.field_word(1) + 4 - first_active);
    repeat (1000) @(posedge clk_core);
    csr_read_reg(FIELD_INFO, info);
    checks++;
    if (info[8:0] != {case_data.info[case_data.INFO_FIRST_PARITY][0], 8'd1})
      fail($sformatf("FIELD_INFO 0x%03h after the capture phase, expected sequence 1 of parity %0d", info[8:0],
                     case_data.info[case_data.INFO_FIRST_PARITY][0]));
    check_ring(0, 1);
  endtask

  // a stream narrower and shorter than the stored field: the missing pixels and lines are
  // written as 0, and no field set of such fields is rebuilt. A stream of 3k + 2 words a line
  // ends its last packed word with two pixels, where a formatter that took the EAV as a pixel
  // would fill the third slot.
  task automatic short_input_phase(input string name, input int extra_pixels, input int extra_lines);
    int line_total;
    int vblank;
    int width;
    int lines;
    int field_cycles;
    string run_case_name;
    logic [31:0] status;
    run_case_name = case_name;
    load_case(name);
    width = case_data.value(case_data.INFO_IN_WIDTH) + extra_pixels;
    lines = case_data.value(case_data.INFO_IN_LINES) + extra_lines;
    stored_width = width;
    stored_lines = lines;
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    field_cycles = int'(real'(case_data.field_word(1)) * vin_ns / core_ns);

    // fields 0 to 2 and the first active line of field 3. The writer takes the start of field
    // f + 1 only once every burst of field f is done, so field f is checked as soon as FIELD_INFO
    // reads f + 1, long before field f + 4 reuses its buffer.
    fork
      source.play(0, case_data.field_word(3) + (vblank + 1) * line_total + 4);
      for (int f = 0; f < 3; f++) begin
        wait_field(f + 1, 3 * field_cycles);
        check_ring(f, f);
        check_missing(f, width, lines, case_data.value(case_data.INFO_STREAM_WIDTH),
                      case_data.value(case_data.INFO_STREAM_LINES));
      end
    join

    // the lines not sent must still be unwritten at the end, since no later field of the phase
    // takes these buffers
    repeat (400) @(posedge clk_core);
    for (int f = 0; f < 3; f++)
      check_missing(f, width, lines, case_data.value(case_data.INFO_STREAM_WIDTH),
                    case_data.value(case_data.INFO_STREAM_LINES));
    read_status(status);
    checks++;
    if (status[23:0] != 24'h020002)
      fail($sformatf("STATUS 0x%08h after the start of field 3, expected two failed and none completed", status));
    stored_width = 0;
    stored_lines = 0;
    load_case(run_case_name);
  endtask

  // polls FIELD_INFO until it shows the given sequence number
  task automatic wait_field(input int sequence_number, input int limit_cycles);
    logic [31:0] info;
    int waited;
    waited = 0;
    do begin
      repeat (50) @(posedge clk_core);
      waited += 50;
      csr_read_reg(FIELD_INFO, info);
    end while (int'(info[7:0]) != sequence_number && waited < limit_cycles);
    checks++;
    if (int'(info[7:0]) != sequence_number)
      fail($sformatf("FIELD_INFO 0x%03h %0d cycles on, expected sequence %0d", info[8:0], waited, sequence_number));
  endtask

  // register block: reset values, read back, undefined addresses, reset during a read
  task automatic test_csr();
    logic [31:0] value;
    bit answered;
    load_case(case_name);
    reset_both(min_core_reset_ns());
    wait_core_release();
    csr_access(0, 8'h03, '0, value, answered);
    checks++;
    if (!answered || value != 1920) fail($sformatf("IN_WIDTH in the first cycle after reset: %0d", value));
    expect_reg(CTRL, 32'h3, 32'h0, "CTRL reset");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset");
    expect_reg(SEARCH_MAX, 32'hFFF, 32'h0, "SEARCH_MAX reset");
    expect_reg(8'h04, 32'h3FF, 540, "IN_LINES reset");
    expect_reg(8'h05, 32'h3FF, 960, "OUT_WIDTH reset");
    expect_reg(8'h06, 32'h3FF, 540, "OUT_LINES reset");
    expect_reg(8'h07, 32'hFFFF, 32'h2000, "H_STEP reset");
    expect_reg(8'h08, 32'hFFFF, 32'h2000, "V_STEP reset");
    expect_reg(TILE_STRIDE, 32'hFFF, 160, "TILE_STRIDE reset");
    expect_reg(8'h0D, 32'h1FFF, 1024, "POOR_SAD reset");
    expect_reg(FIELD_INFO, 32'h1FF, 0, "FIELD_INFO reset");
    for (int phase = 0; phase < 16; phase++) begin
      expect_reg(8'h20 + 8'(2 * phase), 32'hFFFF_FFFF, 32'h4000_0000, "HCOEF reset, taps 0 to 3");
      expect_reg(8'h21 + 8'(2 * phase), 32'hFFFF_FFFF, 32'h0, "HCOEF reset, taps 4 to 7");
      expect_reg(8'h40 + 8'(phase), 32'hFFFF_FFFF, 32'h0000_4000, "VCOEF reset");
    end

    // writes read back from the shadow set
    csr_write_reg(8'h03, 32'd720);
    csr_write_reg(8'h04, 32'd288);
    csr_write_reg(8'h05, 32'd360);
    csr_write_reg(8'h06, 32'd144);
    csr_write_reg(8'h07, 32'h2A3C);
    csr_write_reg(8'h08, 32'h4000);
    csr_write_reg(RING_BASE, 32'hA5C3);
    csr_write_reg(TILE_BASE0, 32'h0ABC_DEF1);
    csr_write_reg(TILE_BASE1, 32'h0543_2109);
    csr_write_reg(TILE_STRIDE, 32'h0ABC);
    csr_write_reg(8'h0D, 32'h1357);
    csr_write_reg(8'h2B, 32'h80FF_7F01);
    csr_write_reg(8'h4F, 32'hC040_F0FE);
    expect_reg(8'h03, 32'h7FF, 720, "IN_WIDTH");
    expect_reg(8'h04, 32'h3FF, 288, "IN_LINES");
    expect_reg(8'h05, 32'h3FF, 360, "OUT_WIDTH");
    expect_reg(8'h06, 32'h3FF, 144, "OUT_LINES");
    expect_reg(8'h07, 32'hFFFF, 32'h2A3C, "H_STEP");
    expect_reg(8'h08, 32'hFFFF, 32'h4000, "V_STEP");
    expect_reg(RING_BASE, 32'hFFFF, 32'hA5C3, "RING_BASE");
    expect_reg(TILE_BASE0, 32'hFFF_FFFF, 32'h0ABC_DEF1, "TILE_BASE0");
    expect_reg(TILE_BASE1, 32'hFFF_FFFF, 32'h0543_2109, "TILE_BASE1");
    expect_reg(TILE_STRIDE, 32'hFFF, 32'hABC, "TILE_STRIDE");
    expect_reg(8'h0D, 32'h1FFF, 32'h1357, "POOR_SAD");
    expect_reg(8'h2B, 32'hFFFF_FFFF, 32'h80FF_7F01, "HCOEF phase 5 taps 4 to 7");
    expect_reg(8'h4F, 32'hFFFF_FFFF, 32'hC040_F0FE, "VCOEF phase 15");
    expect_reg(8'h20, 32'hFFFF_FFFF, 32'h4000_0000, "HCOEF phase 0 untouched");

    // control bits
    csr_write_reg(CTRL, 32'h1);
    expect_reg(CTRL, 32'h3, 32'h1, "CTRL ENABLE");
    csr_write_reg(CTRL, 32'h3);
    expect_reg(CTRL, 32'h3, 32'h1, "CTRL COMMIT reads 0");
    expect_reg(STATUS, 32'h1, 32'h1, "COMMIT_PENDING");
    csr_write_reg(CTRL, 32'h0);

    // read-only and undefined addresses
    csr_write_reg(STATUS, 32'hFFFF_FFFF);
    expect_reg(STATUS, 32'hFFFF_FFFE, 32'h0, "STATUS after a write");
    csr_write_reg(FIELD_INFO, 32'hFFFF_FFFF);
    expect_reg(FIELD_INFO, 32'h1FF, 32'h0, "FIELD_INFO after a write");
    for (int addr = 8'h0F; addr < 256; addr += 7) begin
      if (addr >= 8'h20 && addr < 8'h50) continue;
      csr_write_reg(8'(addr), 32'hFFFF_FFFF);
      expect_reg(8'(addr), 32'hFFFF_FFFF, 32'h0, "undefined address");
    end
    expect_reg(8'h03, 32'h7FF, 720, "IN_WIDTH after undefined writes");
    expect_reg(TILE_STRIDE, 32'hFFF, 32'hABC, "TILE_STRIDE after undefined writes");

    // vin reset leaves the registers alone
    rst_vin_n = 0;
    #(8.0 * vin_ns);
    @(negedge vin_clk);
    rst_vin_n = 1;
    expect_reg(8'h03, 32'h7FF, 720, "IN_WIDTH after rst_vin_n");

    // clk_core reset during a read: no answer comes, and the registers return to reset
    fork
      begin
        csr_access(0, 8'h05, '0, value, answered);
      end
      begin
        @(posedge clk_core);
        rst_core_n = 0;
      end
    join
    #(min_core_reset_ns());
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (10) @(posedge clk_core);
    expect_reg(8'h03, 32'h7FF, 1920, "IN_WIDTH after rst_core_n");
    expect_reg(TILE_STRIDE, 32'hFFF, 160, "TILE_STRIDE after rst_core_n");
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_core_n");

    // capture mode and short fields, with vin_clk at four clk_core cycles to keep them short
    run_vin_ns = vin_ns;
    vin_ns = 4.0 * core_ns;
    void'($value$plusargs("short_lines=%d", short_lines));
    capture_phase();
    short_input_phase("smooth", 8, short_lines);
    vin_ns = run_vin_ns;

    // SEARCH_MAX: a rebuild sets it and any write clears it
    start_case(case_name);
    run_case(1, 1);
    report_search();
    csr_write_reg(SEARCH_MAX, 32'h0000_0ABC);
    expect_reg(SEARCH_MAX, 32'hFFF, 32'h0, "SEARCH_MAX after a write");
  endtask

  // no read data reaches the rebuild of field 1 until field 4 starts and overwrites field 0. That
  // rebuild fails as an overrun, the rebuild of field 2 is refused because a rebuild was running
  // at its field start, and the rebuild of field 3 runs to its end.
  task automatic overrun_phase();
    int line_total;
    int vblank;
    int words;
    int waited;
    logic [31:0] status;
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    words = case_data.value(case_data.INFO_WORDS);
    fork
      source.play(0, words);
    join_none
    wait_word(case_data.field_word(3) + (vblank - 1) * line_total);
    memory.return_pct = 0;
    wait_word(case_data.field_word(4) + (vblank + 1) * line_total);
    repeat (200) @(posedge clk_core);
    read_status(status);
    checks++;
    if (status[23:0] != 24'h030002)
      fail($sformatf("STATUS 0x%08h after the overrun, expected fields 0, 1 and 2 failed and no rebuild running",
                     status));
    memory.return_pct = 80;

    wait_word(words - 1);
    waited = 0;
    do begin
      repeat (1000) @(posedge clk_core);
      waited += 1000;
      read_status(status);
    end while (status[15:8] == 0 && waited < 60000);
    check_tile(2, 1);
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0003_0104, "STATUS after the rebuild of field 3");
  endtask

  // rst_vin_n while the first tile burst of the rebuild of field 1 waits for write ready: the
  // rebuild fails, and the burst whose beat was already offered is completed with no strobe, so
  // that the top's write region empties
  task automatic tile_abort_phase();
    int line_total;
    int vblank;
    int bursts;
    logic [31:0] status;
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);

    // fields 0 to 2 and the first active line of field 3, whose start launches the rebuild
    source.play(0, case_data.field_word(3) + (vblank + 1) * line_total + 4);
    repeat (1000) @(posedge clk_core);

    // only the tile writer writes from here on
    while (mwr_valid !== 1'b1) @(posedge clk_core);
    memory.write_ready_pct = 0;
    bursts = memory.zero_strobe_bursts;
    repeat (20) @(posedge clk_core);
    #(core_ns / 4.0);
    rst_vin_n = 0;
    #(8.0 * vin_ns);
    @(negedge vin_clk);
    rst_vin_n = 1;
    memory.write_ready_pct = 60;
    repeat (400) @(posedge clk_core);
    checks++;
    if (memory.zero_strobe_bursts == bursts) fail("no tile burst was completed with a zero strobe after the abort");
    read_status(status);
    checks++;
    if (status[23:0] != 24'h020002)
      fail($sformatf("STATUS 0x%08h after rst_vin_n during tile writes, expected fields 0 and 1 failed", status));
  endtask

  // resets at their minimum length, alone and together, swept over FIFO transfers
  task automatic test_reset_min();
    int line_total;
    int vblank;
    int first_pixel;
    int kinds [$];
    int offsets [$];
    bit any_field;
    int previous;
    real nominal_vin_ns;
    logic [31:0] info;
    logic [31:0] status;
    load_case(case_name);
    line_total = case_data.value(case_data.INFO_LINE_TOTAL);
    vblank = case_data.value(case_data.INFO_VBLANK);
    first_pixel = case_data.field_word(2) + vblank * line_total + line_total -
                  case_data.value(case_data.INFO_STREAM_WIDTH);

    // kinds 0 to 2 cut field 0 in its third active line with rst_vin_n, rst_core_n or both; a FIFO
    // word every three vin cycles, so offsets over three vin periods and its synchronizer cover
    // every clk_core cycle of a transfer
    for (int offset = 0; offset < int'(3.0 * vin_ns / core_ns) + 4; offset++) begin
      kinds.push_back(0);
      offsets.push_back(offset);
    end
    for (int offset = 0; offset < int'(3.0 * vin_ns / core_ns) + 4; offset += 2) begin
      kinds.push_back(1);
      offsets.push_back(offset);
    end
    for (int offset = 1; offset < int'(3.0 * vin_ns / core_ns) + 4; offset += 3) begin
      kinds.push_back(2);
      offsets.push_back(offset);
    end

    // kind 3 puts rst_vin_n over the FIFO transfer of the start of field 2, from its SAV on, and
    // kind 4 in the blanking before it
    for (int offset = 0; offset < int'(5.0 * vin_ns / core_ns) + 4; offset += 2) begin
      kinds.push_back(3);
      offsets.push_back(offset);
    end
    kinds.push_back(4);
    offsets.push_back(0);

    // together from the random start state
    reset_both(min_core_reset_ns());
    wait_core_release();
    expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after both resets from a random state");
    expect_reg(8'h03, 32'h7FF, 1920, "IN_WIDTH after both resets from a random state");
    configure(1);
    any_field = 0;

    foreach (kinds[point]) begin
      int kind;
      int last;
      int completed;
      int lost;
      int counted;
      kind = kinds[point];
      read_status(status);
      last = any_field ? previous : -1;
      completed = int'(status[15:8]);
      memory.clear_memory();

      if (kind <= 2) begin
        // field 0 of the case, cut in its third active line
        fork
          source.play(0, case_data.field_word(1));
        join_none
        wait_word(case_data.field_word(0) + (vblank + 2) * line_total + line_total - 20);
        @(posedge vin_clk);
        repeat (offsets[point]) @(posedge clk_core);
        #(core_ns / 4.0);
        if (kind != 1) rst_vin_n = 0;
        if (kind != 0) rst_core_n = 0;
        #(kind == 0 ? 8.0 * vin_ns : min_core_reset_ns());
        source.stop();
        if (kind == 0) @(negedge vin_clk);
        else @(negedge clk_core);
        rst_vin_n = 1;
        rst_core_n = 1;
        wait_core_release();
        if (kind != 0) begin
          expect_reg(STATUS, 32'hFFFF, 32'h0, "STATUS after rst_core_n");
          configure(1);
        end

        // the next field is captured whole; the cut field and rst_vin_n each took a number
        source.play(0, case_data.field_word(1) + 4);
        repeat (400) @(posedge clk_core);
        csr_read_reg(FIELD_INFO, info);
        checks++;
        if (kind == 0 && int'(info[7:0]) != ((last + 3) & 255))
          fail($sformatf("sweep point %0d: field sequence %0d after rst_vin_n, expected %0d", point, info[7:0],
                         (last + 3) & 255));
        if (kind != 0 && info[7:0] != 0)
          fail($sformatf("sweep point %0d: field sequence %0d after rst_core_n, expected 0", point, info[7:0]));
        check_ring(0, int'(info[7:0]) % 4);
        previous = int'(info[7:0]);
      end else begin
        // fields 0 and 1 whole, then rst_vin_n at or before the start of field 2
        fork
          source.play(0, first_pixel + 8);
        join_none
        wait_word(kind == 3 ? first_pixel - 1 : case_data.field_word(2) + (vblank - 2) * line_total);
        @(posedge vin_clk);
        repeat (offsets[point]) @(posedge clk_core);
        #(core_ns / 4.0);
        rst_vin_n = 0;
        #(8.0 * vin_ns);
        source.stop();
        @(negedge vin_clk);
        rst_vin_n = 1;
        wait_vin_release();
        check_ring(0, (last + 1) & 3);
        check_ring(1, (last + 2) & 3);

        // fields 2 and 3 again, whole; a start lost in the FIFO leaves field 3 at five above the
        // last field before, a counted one at six
        source.play(case_data.field_word(2), case_data.field_word(4) + 4 - case_data.field_word(2));
        repeat (400) @(posedge clk_core);
        csr_read_reg(FIELD_INFO, info);
        lost = (last + 5) & 255;
        counted = (last + 6) & 255;
        checks++;
        if (int'(info[7:0]) != lost && (kind == 4 || int'(info[7:0]) != counted))
          fail($sformatf("sweep point %0d: field sequence %0d after rst_vin_n, expected %0d%s", point, info[7:0],
                         lost, kind == 4 ? "" : $sformatf(" or %0d", counted)));
        check_ring(2, (int'(info[7:0]) - 1) & 3);
        check_ring(3, int'(info[7:0]) & 3);

        // the first line of field 4, whose start considers the rebuild of field 2
        source.play(case_data.field_word(4), (vblank + 1) * line_total + 4);
        repeat (400) @(posedge clk_core);
        previous = (int'(info[7:0]) + 1) & 255;
      end

      // fields from both sides of rst_vin_n never make a rebuild
      if (kind == 0 || kind >= 3) begin
        read_status(status);
        checks++;
        if (int'(status[15:8]) != completed || status[3])
          fail($sformatf("sweep point %0d: STATUS 0x%08h, a rebuild ran on fields from both sides of rst_vin_n",
                         point, status));
      end
      any_field = 1;
      $display("sweep point %0d: %s at %0d clk_core cycles after a vin edge", point,
               kind == 0 ? "rst_vin_n in a line" : kind == 1 ? "rst_core_n" : kind == 2 ? "both resets" :
               kind == 3 ? "rst_vin_n at a field start" : "rst_vin_n in blanking", offsets[point]);
    end

    overrun_phase();
    tile_abort_phase();

    // the whole case at the nominal vin period after both resets at the minimum length
    nominal_vin_ns = 13.468;
    void'($value$plusargs("case_vin_ns=%f", nominal_vin_ns));
    vin_ns = nominal_vin_ns;
    reset_both(min_core_reset_ns());
    wait_core_release();
    memory.clear_memory();
    configure(1);
    run_case(1, 1);
    report_search();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("parallel=%d", parallel));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, case %s, P = %0d, clk_core %0.4f ns, vin_clk %0.3f ns", test, case_name, parallel,
             core_ns, vin_ns);

    case (test)
      "workload", "case": test_case();
      "latency": test_latency();
      "reset_vin": test_reset_vin();
      "reset_core": test_reset_core();
      "flush": test_flush();
      "stale_read": stale_read_phase(case_name);
      "enable_pause": enable_pause_phase(case_name);
      "lost_word": lost_word_phase(case_name);
      "commit": test_commit();
      "csr": test_csr();
      "reset_min": test_reset_min();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge clk_core);
    $display("read order checked at %0d rebuild starts", opening_checked);
    checks++;
    if (opening_checked == 0) fail("no rebuild started on an idle lane, so the read order was never checked");
    errors += memory.errors;
    $display("FIGURE read_beats %0d", memory.read_beats);
    $display("FIGURE write_beats %0d", memory.write_beats);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
