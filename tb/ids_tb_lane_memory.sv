module ids_tb_lane_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         mreq_valid,
  output logic         mreq_ready,
  input  logic         mreq_write,
  input  logic [35:0]  mreq_addr,
  input  logic [3:0]   mreq_beats,
  input  logic [1:0]   mreq_strb,
  input  logic         mret_pull,
  output logic         mret_valid,
  output logic [127:0] mret_data,
  input  logic         mwr_valid,
  output logic         mwr_ready,
  input  logic [127:0] mwr_data,
  input  logic         mwr_last,
  output logic         mdone_valid
);

  localparam int RETURN_REGION = 64;
  localparam int WRITE_REGION = 32;
  localparam logic [127:0] POISON = {8{16'hDEAD}};

  typedef struct {
    logic [35:0]  addr;
    int           beats;
    logic [1:0]   strb;
    logic [127:0] data [16];
    longint       issue_at;
  } burst_t;

  typedef struct {
    logic [35:0] addr;
    longint      ready_at;
  } read_beat_t;

  // knobs, in percent and cycles
  int request_ready_pct = 70;
  int write_ready_pct = 60;
  int return_pct = 80;
  int return_delay = 4;
  int read_latency = 20;
  int read_latency_min = 0;
  int issue_delay = 10;
  int done_delay = 30;

  logic [127:0] mem [logic [35:0]];
  longint cycle;
  int errors;

  // return path
  read_beat_t read_queue [$];
  int reserved;
  bit return_line_valid [6];
  logic [127:0] return_line_data [6];

  // write path
  logic [127:0] collect [$];
  bit collect_last;
  int region_beats;
  burst_t issue_queue [$];
  burst_t done_queue [$];
  longint done_at [$];

  // registered handshake: a ready pulse transfers what the port shows in that cycle, and the
  // valid of the next cycle is ignored, since the lane sees the pulse through its input register
  logic request_pulse;
  logic beat_pulse;
  logic return_valid;
  logic done_valid;
  bit request_ignore;
  bit beat_ignore;

  // hold checks
  bit request_held;
  logic [42:0] held_payload;
  bit beat_held;

  // address windows, in beats: a window serves either reads or writes, and tile windows
  // take the tile writer's bursts
  logic [35:0] window_first [$];
  logic [35:0] window_last [$];
  bit window_readable [$];
  bit window_tile [$];

  // counts for the traffic figures
  longint read_beats;
  longint write_beats;

  // tile bursts accepted with no strobe, which the bench holds against STATUS
  int zero_strobe_bursts = 0;

  initial begin
    if ($test$plusargs("slow_memory")) begin
      request_ready_pct = 30;
      write_ready_pct = 25;
      return_pct = 40;
      return_delay = 6;
      read_latency = 60;
    end
    void'($value$plusargs("request_ready_pct=%d", request_ready_pct));
    void'($value$plusargs("write_ready_pct=%d", write_ready_pct));
    void'($value$plusargs("return_pct=%d", return_pct));
    void'($value$plusargs("return_delay=%d", return_delay));
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("read_latency_min=%d", read_latency_min));
    void'($value$plusargs("issue_delay=%d", issue_delay));
    void'($value$plusargs("done_delay=%d", done_delay));
    if (return_delay < 1 || return_delay > 6) begin
      $display("BENCH FAIL return_delay %0d outside 1 to 6", return_delay);
      errors++;
      return_delay = 6;
    end
    request_pulse = 0;
    beat_pulse = 0;
    return_valid = 0;
    mret_data = '0;
    done_valid = 0;
    cycle = 0;
    errors = 0;
    read_beats = 0;
    write_beats = 0;
    clear_traffic();
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL memory at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [127:0] read_beat(input logic [35:0] addr);
    if (mem.exists(addr)) return mem[addr];
    return POISON;
  endfunction

  function automatic void write_beat(input logic [35:0] addr, input logic [127:0] data,
                                     input logic [1:0] strb);
    logic [127:0] old;
    old = read_beat(addr);
    if (strb[0]) old[63:0] = data[63:0];
    if (strb[1]) old[127:64] = data[127:64];
    mem[addr] = old;
  endfunction

  function automatic void clear_memory();
    mem.delete();
  endfunction

  function automatic void add_window(input logic [35:0] first, input logic [35:0] last,
                                     input bit readable, input bit tile = 0);
    window_first.push_back(first);
    window_last.push_back(last);
    window_readable.push_back(readable);
    window_tile.push_back(tile);
  endfunction

  function automatic void clear_windows();
    window_first.delete();
    window_last.delete();
    window_readable.delete();
    window_tile.delete();
  endfunction

  function automatic bit inside_window(input logic [35:0] addr, input bit read);
    foreach (window_first[index]) begin
      if (addr >= window_first[index] && addr <= window_last[index] &&
          read == window_readable[index]) return 1;
    end
    return window_first.size() == 0;
  endfunction

  function automatic bit inside_tile(input logic [35:0] addr);
    foreach (window_first[index]) begin
      if (addr >= window_first[index] && addr <= window_last[index] && window_tile[index]) return 1;
    end
    return 0;
  endfunction

  function automatic void clear_traffic();
    read_queue.delete();
    reserved = 0;
    foreach (return_line_valid[index]) return_line_valid[index] = 0;
    collect.delete();
    collect_last = 0;
    region_beats = 0;
    issue_queue.delete();
    done_queue.delete();
    done_at.delete();
    request_held = 0;
    beat_held = 0;
    request_ignore = 0;
    beat_ignore = 0;
  endfunction

  function automatic bit overlaps(input burst_t burst, input logic [35:0] first, input logic [35:0] last);
    return burst.addr <= last && burst.addr + 36'(burst.beats) - 1 >= first;
  endfunction

  // a write burst still owed its completion overlaps [first, last]
  function automatic bit overlaps_pending(input logic [35:0] first, input logic [35:0] last);
    foreach (issue_queue[index]) if (overlaps(issue_queue[index], first, last)) return 1;
    foreach (done_queue[index]) if (overlaps(done_queue[index], first, last)) return 1;
    return 0;
  endfunction

  // nothing is accepted or sent while the lane's clk_core side is in reset or mflush is high
  assign mreq_ready = request_pulse && rst_n && !flush;
  assign mwr_ready = beat_pulse && rst_n && !flush;
  assign mret_valid = return_valid && rst_n && !flush;
  assign mdone_valid = done_valid && rst_n && !flush;

  always @(posedge clk) begin
    bit accept;
    bit beat_in;
    burst_t burst;
    cycle++;

    if (!rst_n || flush) begin
      // a clk_core reset lets issued bursts complete in memory without a completion
      if (!rst_n) begin
        foreach (issue_queue[index]) begin
          for (int beat = 0; beat < issue_queue[index].beats; beat++)
            write_beat(issue_queue[index].addr + 36'(beat), issue_queue[index].data[beat],
                       issue_queue[index].strb);
        end
      end
      clear_traffic();
      request_pulse <= 0;
      beat_pulse <= 0;
      return_valid <= 0;
      done_valid <= 0;
    end else begin

      // request hold, from the first cycle shown to the ready pulse
      accept = 0;
      if (request_pulse) begin
        if (!mreq_valid) fail("mreq_valid low in the cycle of the mreq_ready pulse");
        else if (request_held && {mreq_write, mreq_addr, mreq_beats, mreq_strb} != held_payload)
          fail("mreq changed before mreq_ready");
        accept = mreq_valid;
        request_held = 0;
      end else if (!request_ignore) begin
        if (request_held && (!mreq_valid || {mreq_write, mreq_addr, mreq_beats, mreq_strb} != held_payload))
          fail("mreq dropped or changed before mreq_ready");
        request_held = mreq_valid;
        held_payload = {mreq_write, mreq_addr, mreq_beats, mreq_strb};
      end

      // request rules
      if (mreq_valid && !request_ignore && !request_pulse) begin
        if (32'(mreq_addr[7:0]) + 32'(mreq_beats) > 255)
          fail($sformatf("burst at beat 0x%0h of %0d beats crosses 4 KiB", mreq_addr, mreq_beats + 1));
        if (!mreq_write) begin
          if (mreq_strb != 0) fail("read request with a strobe");
          if (reserved + int'(mreq_beats) + 1 > RETURN_REGION)
            fail($sformatf("read of %0d beats presented with %0d beats reserved", mreq_beats + 1, reserved));
        end else begin
          if (mreq_strb == 0 && !inside_tile(mreq_addr))
            fail($sformatf("write request at beat 0x%0h with no strobe outside the tile buffers", mreq_addr));
          if (!collect_last || collect.size() != int'(mreq_beats) + 1)
            fail($sformatf("write request of %0d beats presented after %0d beats%s", mreq_beats + 1,
                           collect.size(), collect_last ? "" : " without the last"));
        end
      end

      if (accept && !mreq_write) begin
        if (overlaps_pending(mreq_addr, mreq_addr + 36'(mreq_beats)))
          fail($sformatf("read at beat 0x%0h before the completion of a write to it", mreq_addr));
        for (int beat = 0; beat <= int'(mreq_beats); beat++) begin
          read_beat_t entry;
          if (!inside_window(mreq_addr + 36'(beat), 1))
            fail($sformatf("read of beat 0x%0h outside the field ring", mreq_addr + 36'(beat)));
          entry.addr = mreq_addr + 36'(beat);
          entry.ready_at = cycle + longint'($urandom_range(read_latency, read_latency_min));
          read_queue.push_back(entry);
        end
        reserved += int'(mreq_beats) + 1;
      end

      if (accept && mreq_write) begin
        burst.addr = mreq_addr;
        burst.beats = int'(mreq_beats) + 1;
        burst.strb = mreq_strb;
        for (int beat = 0; beat < 16; beat++) burst.data[beat] = beat < collect.size() ? collect[beat] : '0;
        burst.issue_at = cycle + longint'($urandom_range(issue_delay));
        for (int beat = 0; beat < burst.beats; beat++) begin
          if (!inside_window(burst.addr + 36'(beat), 0))
            fail($sformatf("write of beat 0x%0h outside the ring and tile buffers", burst.addr + 36'(beat)));
        end
        issue_queue.push_back(burst);
        collect.delete();
        collect_last = 0;
        write_beats += burst.beats;
        if (mreq_strb == 0 && inside_tile(mreq_addr)) zero_strobe_bursts++;
      end

      // write beats, held from the first cycle shown to the ready pulse
      beat_in = 0;
      if (beat_pulse) begin
        if (!mwr_valid) fail("mwr_valid low in the cycle of the mwr_ready pulse");
        beat_in = mwr_valid;
        beat_held = 0;
      end else if (!beat_ignore) begin
        if (beat_held && !mwr_valid) fail("mwr_valid dropped before mwr_ready");
        beat_held = mwr_valid;
      end
      if (beat_in) begin
        if (collect_last && !accept) fail("write beat of a later burst before the request was accepted");
        if (collect.size() >= 16) fail("write burst of more than 16 beats");
        else collect.push_back(mwr_data);
        collect_last = mwr_last;
        region_beats++;
      end

      // issue to memory, then complete in order
      if (issue_queue.size() > 0 && issue_queue[0].issue_at <= cycle) begin
        burst = issue_queue.pop_front();
        for (int beat = 0; beat < burst.beats; beat++)
          write_beat(burst.addr + 36'(beat), burst.data[beat], burst.strb);
        region_beats -= burst.beats;
        done_queue.push_back(burst);
        done_at.push_back(cycle + longint'($urandom_range(done_delay)));
      end
      if (done_at.size() > 0 && done_at[0] <= cycle) begin
        void'(done_at.pop_front());
        void'(done_queue.pop_front());
        done_valid <= 1;
      end else begin
        done_valid <= 0;
      end

      // return beats: the slot taken now reaches the lane return_delay edges later
      if (return_line_valid[0]) begin
        reserved--;
        read_beats++;
      end
      for (int slot = 0; slot < 5; slot++) begin
        return_line_valid[slot] = return_line_valid[slot + 1];
        return_line_data[slot] = return_line_data[slot + 1];
      end
      return_line_valid[5] = 0;
      if (mret_pull && read_queue.size() > 0 && read_queue[0].ready_at <= cycle &&
          $urandom_range(99) < return_pct) begin
        read_beat_t entry;
        entry = read_queue.pop_front();
        return_line_valid[return_delay - 1] = 1;
        return_line_data[return_delay - 1] = read_beat(entry.addr);
      end
      return_valid <= return_line_valid[0];
      mret_data <= return_line_valid[0] ? return_line_data[0] : POISON;

      // a pulse is decided from the valid of a cycle that is not ignored, and the cycle of a
      // pulse and the one after it are ignored
      request_pulse <= !request_pulse && !request_ignore && mreq_valid &&
                       $urandom_range(99) < request_ready_pct;
      beat_pulse <= !beat_pulse && !beat_ignore && mwr_valid && region_beats < WRITE_REGION &&
                    $urandom_range(99) < write_ready_pct;
      request_ignore = request_pulse;
      beat_ignore = beat_pulse;
    end
  end

endmodule
