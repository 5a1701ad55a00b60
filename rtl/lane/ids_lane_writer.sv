module ids_lane_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         vin_clear,
  input  logic         enable,

  // working set
  input  logic [10:0]  in_width,
  input  logic [9:0]   in_lines,
  input  logic [15:0]  ring_base,
  input  logic         commit_taken,

  // input fifo read side
  input  logic [6:0]   fifo_level,
  output logic         fifo_read,
  input  logic [63:0]  fifo_data,
  output logic         fifo_release,
  output logic [5:0]   fifo_release_count,

  // write client 0
  output logic         wr0_req_valid,
  input  logic         wr0_req_ready,
  output logic [35:0]  wr0_req_addr,
  output logic [3:0]   wr0_req_beats,
  output logic [1:0]   wr0_req_strb,
  output logic         wr0_beat_valid,
  input  logic         wr0_beat_ready,
  output logic [127:0] wr0_beat_data,
  output logic         wr0_beat_last,
  input  logic         wr0_done,

  // field ring
  output logic         field_start,
  output logic [7:0]   field_sequence,
  output logic         field_parity,
  output logic [3:0]   buffer_complete,
  output logic [31:0]  buffer_sequence,
  output logic [3:0]   buffer_parity
);

  localparam int SEGMENT_PIXELS = 96;
  localparam logic [17:0] SEARCH_PLANE = 18'h3_0000;
  localparam logic [17:0] YC_LINE_BEATS = 18'd320;
  localparam logic [17:0] SEARCH_PAIR_BEATS = 18'd240;

  typedef enum logic [3:0] {
    RESYNC,
    DISCARD,
    FIELD_WAIT,
    SETTLE,
    DISPATCH,
    PREPARE,
    READY_WAIT,
    BURST,
    BEATS,
    SKIP
  } state_t;

  state_t       state;

  // fifo words
  logic         read_pending;
  logic         word_valid;
  logic [6:0]   words_read;
  logic [6:0]   available;
  logic         word_marker;
  logic         word_line_end;
  logic         word_field;
  logic         word_line_start;
  logic [1:0]   word_count;
  logic         word_flag;

  // field state
  logic [7:0]   next_sequence;
  logic         vin_clear_seen;
  logic         enable_seen;
  logic         sequence_skip;
  logic [1:0]   current_buffer;
  logic         marker_parity;
  logic         field_ok;
  logic         field_whole;
  logic         field_marked;
  logic [7:0]   outstanding;
  logic [1:0]   settle_count;

  // line and segment state
  logic [9:0]   line_count;
  logic [9:0]   line_index;
  logic         line_odd;
  logic [17:0]  yc_line_base;
  logic [17:0]  search_pair_base;
  logic [10:0]  segment_x;
  logic [10:0]  segment_remaining;
  logic [6:0]   segment_pixels;
  logic [17:0]  segment_yc;
  logic [17:0]  segment_search;
  logic [5:0]   segment_words;
  logic [4:0]   segment_yc_beats;
  logic [4:0]   segment_search_beats;
  logic         segment_last;

  // pass state
  logic         pass_search;
  logic [17:0]  pass_addr;
  logic [4:0]   pass_beats;
  logic [4:0]   burst_length;
  logic [4:0]   burst_left;
  logic [8:0]   to_boundary;
  logic [4:0]   next_burst;
  logic [6:0]   pixels_left;
  logic         stream_end;
  logic         stream_short;
  logic         first_word;
  logic [5:0]   words_used;
  logic         aborting;

  // pixel accumulator
  logic [19:0]  accumulator [10];
  logic [3:0]   accumulator_count;
  logic [3:0]   need;
  logic [1:0]   take;
  logic         word_accept;
  logic         beat_form;
  logic [127:0] beat_next;
  logic         beat_free;
  logic         read_go;
  logic         burst_finished;
  logic         abort_request;

  // fifo word fields
  assign word_valid = read_pending;
  assign word_marker = fifo_data[63];
  assign word_line_end = fifo_data[63] && fifo_data[62];
  assign word_field = fifo_data[63] && !fifo_data[62];
  assign word_line_start = !fifo_data[63] && fifo_data[62];
  assign word_count = fifo_data[61:60];
  assign word_flag = fifo_data[0];
  assign available = fifo_level - words_read;

  // segment sizes
  assign segment_remaining = in_width - segment_x;
  assign segment_last = segment_x + {4'd0, segment_pixels} >= in_width;

  always_comb begin
    case (segment_pixels[6:3])
      4'd1: {segment_words, segment_yc_beats} = {6'd3, 5'd2};
      4'd2: {segment_words, segment_yc_beats} = {6'd6, 5'd3};
      4'd3: {segment_words, segment_yc_beats} = {6'd8, 5'd4};
      4'd4: {segment_words, segment_yc_beats} = {6'd11, 5'd6};
      4'd5: {segment_words, segment_yc_beats} = {6'd14, 5'd7};
      4'd6: {segment_words, segment_yc_beats} = {6'd16, 5'd8};
      4'd7: {segment_words, segment_yc_beats} = {6'd19, 5'd10};
      4'd8: {segment_words, segment_yc_beats} = {6'd22, 5'd11};
      4'd9: {segment_words, segment_yc_beats} = {6'd24, 5'd12};
      4'd10: {segment_words, segment_yc_beats} = {6'd27, 5'd14};
      4'd11: {segment_words, segment_yc_beats} = {6'd30, 5'd15};
      4'd12: {segment_words, segment_yc_beats} = {6'd32, 5'd16};
      default: {segment_words, segment_yc_beats} = {6'd0, 5'd0};
    endcase
  end
  assign segment_search_beats = {1'b0, segment_pixels[6:3]};

  // bursts stop at 4 KiB
  assign to_boundary = 9'd256 - {1'b0, pass_addr[7:0]};
  assign next_burst = ({4'd0, pass_beats} < to_boundary) ? pass_beats : to_boundary[4:0];

  // pixel stream of a pass
  assign need = pass_search ? 4'd8 : 4'd6;
  assign take = ({5'd0, word_count} < pixels_left) ? word_count : pixels_left[1:0];
  assign word_accept = word_valid && !word_marker && (word_line_start == (first_word && (segment_x == '0)));
  assign beat_free = !wr0_beat_valid || wr0_beat_ready;
  assign read_go = (state == BEATS) && !aborting && (pixels_left != '0) && !stream_end && !read_pending
                   && (accumulator_count < need) && (available != '0);
  assign beat_form = (state == BEATS) && !word_valid && (burst_left != '0) && beat_free
                     && (aborting || stream_end || (pixels_left == '0) || (accumulator_count >= need));
  assign burst_finished = (state == BEATS) && (burst_left == '0) && wr0_req_ready;
  assign abort_request = vin_clear && (state != RESYNC) && (state != DISCARD);
  assign sequence_skip = (vin_clear && !vin_clear_seen) || (enable_seen && !enable);

  always_comb begin
    beat_next = '0;
    if (pass_search) begin
      for (int i = 0; i < 8; i++) begin
        if (4'(i) < accumulator_count) begin
          beat_next[8 * i +: 8] = accumulator[i][19:12];
          beat_next[64 + 8 * i +: 8] = accumulator[i][19:12];
        end
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (4'(i) < accumulator_count) begin
          beat_next[64 * (i / 3) + 20 * (i % 3) +: 20] = accumulator[i];
        end
      end
    end
    if (aborting) begin
      beat_next = '0;
    end
  end

  // fifo reads and releases
  always_comb begin
    fifo_read = 1'b0;
    fifo_release = 1'b0;
    fifo_release_count = '0;
    case (state)
      RESYNC: begin
        fifo_release = !read_pending;
      end
      DISCARD: begin
        if (word_valid) begin
          fifo_release = !(word_field && !flush);
          fifo_release_count = 6'd1;
        end else begin
          fifo_read = !read_pending && (available != '0);
        end
      end
      FIELD_WAIT: begin
        if ((outstanding == '0) && (!field_whole || field_marked) && !flush && !vin_clear) begin
          fifo_release = 1'b1;
          fifo_release_count = 6'd1;
        end
      end
      DISPATCH: begin
        if (word_valid) begin
          if (word_field) begin
            fifo_release = 1'b0;
          end else if (word_line_start && (line_count < in_lines)) begin
            fifo_release = 1'b1;
          end else begin
            fifo_release = 1'b1;
            fifo_release_count = 6'd1;
          end
        end else if (!abort_request) begin
          fifo_read = !read_pending && (available != '0);
        end
      end
      SKIP: begin
        if (word_valid) begin
          fifo_release = 1'b1;
          fifo_release_count = (word_line_end || !(word_field || word_line_start)) ? 6'd1 : 6'd0;
        end else if (!abort_request) begin
          fifo_read = !read_pending && (available != '0);
        end
      end
      BEATS: begin
        fifo_read = read_go;
        if (burst_finished && !aborting && (pass_beats == '0)) begin
          fifo_release = 1'b1;
          fifo_release_count = pass_search ? words_used : 6'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (word_accept && (state == BEATS)) begin
      for (int i = 0; i < 3; i++) begin
        if (2'(i) < take) begin
          accumulator[accumulator_count + 4'(i)] <= fifo_data[20 * i +: 20];
        end
      end
    end else if (beat_form) begin
      for (int i = 0; i < 10; i++) begin
        if (i + 6 < 10) begin
          accumulator[i] <= pass_search ? accumulator[(i + 8) % 10] : accumulator[i + 6];
        end else begin
          accumulator[i] <= accumulator[(i + 8) % 10];
        end
      end
    end
  end

  // write request and beat registers
  always_ff @(posedge clk) begin
    if ((state == BURST) && !abort_request && !flush) begin
      wr0_req_addr <= {ring_base, current_buffer, pass_addr};
      wr0_req_beats <= 4'(next_burst - 5'd1);
      wr0_req_strb <= pass_search ? (line_odd ? 2'b10 : 2'b01) : 2'b11;
    end
    if (beat_form) begin
      wr0_beat_data <= beat_next;
      wr0_beat_last <= burst_left == 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESYNC;
      read_pending <= 1'b0;
      words_read <= '0;
      next_sequence <= '0;
      vin_clear_seen <= 1'b1;
      enable_seen <= 1'b0;
      current_buffer <= '0;
      marker_parity <= 1'b0;
      field_ok <= 1'b0;
      field_whole <= 1'b0;
      field_marked <= 1'b0;
      outstanding <= '0;
      settle_count <= '0;
      line_count <= '0;
      line_index <= '0;
      line_odd <= 1'b0;
      yc_line_base <= '0;
      search_pair_base <= SEARCH_PLANE;
      segment_x <= '0;
      segment_pixels <= '0;
      segment_yc <= '0;
      segment_search <= '0;
      pass_search <= 1'b0;
      pass_addr <= '0;
      pass_beats <= '0;
      burst_length <= '0;
      burst_left <= '0;
      pixels_left <= '0;
      stream_end <= 1'b0;
      stream_short <= 1'b0;
      first_word <= 1'b0;
      words_used <= '0;
      aborting <= 1'b0;
      accumulator_count <= '0;
      wr0_req_valid <= 1'b0;
      wr0_beat_valid <= 1'b0;
      field_start <= 1'b0;
      field_sequence <= '0;
      field_parity <= 1'b0;
      buffer_complete <= '0;
      buffer_sequence <= '0;
      buffer_parity <= '0;
    end else begin
      field_start <= 1'b0;
      read_pending <= fifo_read;

      if (fifo_release) begin
        words_read <= '0;
      end else if (fifo_read) begin
        words_read <= words_read + 7'd1;
      end

      // completions of this field's bursts
      if (wr0_req_ready && !wr0_done) begin
        outstanding <= outstanding + 8'd1;
      end else if (!wr0_req_ready && wr0_done && (outstanding != '0)) begin
        outstanding <= outstanding - 8'd1;
      end

      if (field_whole && !field_marked && (outstanding == '0)) begin
        buffer_complete[current_buffer] <= 1'b1;
        field_marked <= 1'b1;
      end

      // beat register
      if (beat_form) begin
        wr0_beat_valid <= 1'b1;
      end else if (wr0_beat_ready) begin
        wr0_beat_valid <= 1'b0;
      end

      if (vin_clear) begin
        field_ok <= 1'b0;
      end

      // a video reset and a fall of ENABLE take one sequence number each, so the fields on
      // either side are never consecutive. vin_clear_seen leaves reset set, so a video reset
      // already running when clk_core leaves reset takes none.
      vin_clear_seen <= vin_clear;
      enable_seen <= enable;
      if (sequence_skip) begin
        next_sequence <= next_sequence + 8'd1;
      end

      case (state)
        RESYNC: begin
          if (!read_pending) begin
            state <= DISCARD;
          end
        end

        DISCARD: begin
          if (word_valid && word_field && !flush) begin
            marker_parity <= word_flag;
            state <= FIELD_WAIT;
          end
        end

        FIELD_WAIT: begin
          if (flush || vin_clear) begin
            state <= RESYNC;
          end else if ((outstanding == '0) && (!field_whole || field_marked)) begin
            current_buffer <= next_sequence[1:0];
            buffer_complete[next_sequence[1:0]] <= 1'b0;
            for (int slot = 0; slot < 4; slot++) begin
              if (next_sequence[1:0] == 2'(slot)) begin
                buffer_sequence[8 * slot +: 8] <= next_sequence;
              end
            end
            buffer_parity[next_sequence[1:0]] <= marker_parity;
            field_sequence <= next_sequence;
            field_parity <= marker_parity;
            next_sequence <= next_sequence + (sequence_skip ? 8'd2 : 8'd1);
            field_start <= 1'b1;
            field_ok <= 1'b1;
            field_whole <= 1'b0;
            field_marked <= 1'b0;
            line_count <= '0;
            yc_line_base <= '0;
            search_pair_base <= SEARCH_PLANE;
            settle_count <= '0;
            state <= SETTLE;
          end
        end

        // the working set may change two cycles after a field start
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (abort_request) begin
            state <= RESYNC;
          end else if (settle_count == 2'd3) begin
            state <= DISPATCH;
          end
        end

        DISPATCH: begin
          if (abort_request) begin
            state <= RESYNC;
          end else if (word_valid) begin
            if (word_field) begin
              marker_parity <= word_flag;
              state <= FIELD_WAIT;
            end else if (word_line_start) begin
              line_count <= (line_count == 10'h3FF) ? line_count : line_count + 10'd1;
              if (line_count < in_lines) begin
                line_index <= line_count;
                line_odd <= line_count[0];
                segment_x <= '0;
                segment_yc <= yc_line_base;
                segment_search <= search_pair_base;
                yc_line_base <= yc_line_base + YC_LINE_BEATS;
                if (line_count[0]) begin
                  search_pair_base <= search_pair_base + SEARCH_PAIR_BEATS;
                end
                state <= PREPARE;
              end else begin
                state <= SKIP;
              end
            end else begin
              field_ok <= 1'b0;
            end
          end
        end

        PREPARE: begin
          if (abort_request) begin
            state <= RESYNC;
          end else begin
            segment_pixels <= (segment_remaining > 11'(SEGMENT_PIXELS)) ? 7'(SEGMENT_PIXELS) : segment_remaining[6:0];
            state <= READY_WAIT;
          end
        end

        READY_WAIT: begin
          if (abort_request) begin
            state <= RESYNC;
          end else if (segment_words == '0) begin
            field_ok <= 1'b0;
            state <= SKIP;
          end else if (available >= {1'b0, segment_words}) begin
            pass_search <= 1'b0;
            pass_addr <= segment_yc;
            pass_beats <= segment_yc_beats;
            pixels_left <= segment_pixels;
            stream_end <= 1'b0;
            stream_short <= 1'b0;
            first_word <= 1'b1;
            words_used <= '0;
            accumulator_count <= '0;
            state <= BURST;
          end
        end

        BURST: begin
          if (abort_request) begin
            state <= RESYNC;
          end else begin
            wr0_req_valid <= 1'b1;
            burst_length <= next_burst;
            burst_left <= next_burst;
            pass_beats <= pass_beats - next_burst;
            state <= BEATS;
          end
        end

        BEATS: begin
          if (abort_request) begin
            aborting <= 1'b1;
          end

          if (word_valid) begin
            if (word_accept) begin
              accumulator_count <= accumulator_count + {2'd0, take};
              pixels_left <= pixels_left - {5'd0, take};
              words_used <= words_used + 6'd1;
              first_word <= 1'b0;
              if ((word_count != 2'd3) && ({5'd0, word_count} < pixels_left)) begin
                stream_end <= 1'b1;
                stream_short <= 1'b1;
              end
            end else begin
              stream_end <= 1'b1;
              stream_short <= 1'b1;
            end
          end else if (beat_form) begin
            burst_left <= burst_left - 5'd1;
            accumulator_count <= (accumulator_count > need) ? accumulator_count - need : 4'd0;
          end

          if (burst_finished) begin
            wr0_req_valid <= 1'b0;
            pass_addr <= pass_addr + {13'd0, burst_length};
            if (aborting || abort_request) begin
              aborting <= 1'b0;
              state <= RESYNC;
            end else if (pass_beats != '0) begin
              state <= BURST;
            end else if (!pass_search) begin
              pass_search <= 1'b1;
              pass_addr <= segment_search;
              pass_beats <= segment_search_beats;
              pixels_left <= segment_pixels;
              stream_end <= 1'b0;
              first_word <= 1'b1;
              words_used <= '0;
              accumulator_count <= '0;
              state <= BURST;
            end else if (stream_short || segment_last) begin
              if (stream_short) begin
                field_ok <= 1'b0;
              end else if (field_ok && (line_index == in_lines - 10'd1)) begin
                field_whole <= 1'b1;
              end
              state <= SKIP;
            end else begin
              segment_x <= segment_x + 11'(SEGMENT_PIXELS);
              segment_yc <= segment_yc + 18'd16;
              segment_search <= segment_search + 18'd12;
              state <= PREPARE;
            end
          end
        end

        SKIP: begin
          if (abort_request) begin
            state <= RESYNC;
          end else if (word_valid) begin
            if (word_line_end) begin
              if (word_flag) begin
                field_ok <= 1'b0;
              end
              state <= DISPATCH;
            end else if (word_field || word_line_start) begin
              state <= DISPATCH;
            end
          end
        end

        default: begin
          state <= RESYNC;
        end
      endcase

      // a flush drops every burst at once
      if (flush) begin
        state <= RESYNC;
        wr0_req_valid <= 1'b0;
        wr0_beat_valid <= 1'b0;
        aborting <= 1'b0;
        outstanding <= '0;
        field_ok <= 1'b0;
        field_whole <= 1'b0;
      end

      if (commit_taken) begin
        buffer_complete <= '0;
      end
    end
  end

endmodule
