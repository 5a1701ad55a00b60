module ids_lane_vfilter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [7:0]   block_rows,
  input  logic [9:0]   job_in_lines,
  input  logic [9:0]   job_out_width,
  input  logic [9:0]   job_out_lines,
  input  logic [15:0]  job_v_step,
  input  logic [511:0] job_vcoef,
  input  logic         column_valid,
  output logic         column_ready,
  input  logic [9:0]   column_index,
  input  logic [159:0] column_data,
  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [9:0]   pixel_line,
  output logic [9:0]   pixel_column,
  output logic [19:0]  pixel_data
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP_CHECK,
    SETUP_NEXT,
    WAIT_COLUMN,
    CAPTURE,
    ISSUE,
    TAIL_CHECK,
    TAIL_READ,
    TAIL_CAPTURE,
    TAIL_ISSUE,
    DONE
  } state_t;

  state_t state;

  // output lines of the current block row
  logic [7:0]  row;
  logic [9:0]  first_line;
  logic [25:0] line_step;
  logic [25:0] line_step_next;
  logic [2:0]  line_count;
  logic [2:0]  line_base  [4];
  logic [3:0]  line_phase [4];
  logic        line_active;
  logic [2:0]  candidate_base;
  logic [13:0] step_index;
  logic [10:0] frame_lines;

  assign step_index = line_step[25:12];
  assign frame_lines = {job_in_lines, 1'b0};

  // the next step position is summed a cycle ahead, so the wide add has a cycle of its own. It
  // trails line_step by one cycle, which is safe because line_step never steps in two
  // consecutive cycles.
  always_ff @(posedge clk) begin
    line_step_next <= line_step + {10'd0, job_v_step};
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_CHECK) begin
      line_active <= ({7'd0, line_count} < 10'd4)
                   && ((first_line + {7'd0, line_count}) < job_out_lines)
                   && (step_index <= {3'd0, row, 3'd5});
      candidate_base <= 3'(step_index + 14'd2 - {3'd0, row, 3'd0});
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SETUP_NEXT) && line_active) begin
      line_base[line_count[1:0]] <= candidate_base;
      line_phase[line_count[1:0]] <= line_step[11:8];
    end
  end

  // line history: word j holds column j of the three frame lines above the block row
  logic [3:0]  macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata [4];
  logic [1:0]  read_macro;
  logic [9:0]  column;
  logic [9:0]  memory_column;
  logic        memory_read;
  logic        memory_write;

  assign memory_read = (column_valid && column_ready) || (state == TAIL_READ);
  assign memory_write = (state == CAPTURE);
  assign memory_column = (column_valid && column_ready) ? column_index : column;
  assign macro_we = memory_write;
  assign macro_addr = memory_column[7:0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      macro_ce[index] = (memory_read || memory_write) && (memory_column[9:8] == 2'(index));
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_history
    ids_sram_256x64 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (macro_ce[index]),
      .we        (macro_we),
      .addr      (macro_addr),
      .wdata     (macro_wdata),
      .rdata     (macro_rdata[index])
    );
  end

  always_ff @(posedge clk) begin
    if (memory_read) begin
      read_macro <= memory_column[9:8];
    end
  end

  // column window: positions 0 to 2 from the history, 3 to 10 the block row's lines
  logic [19:0] window [11];
  logic [19:0] history [3];

  logic row_end;
  logic tail_advance;
  logic last_column;

  always_ff @(posedge clk) begin
    if (column_valid && column_ready) begin
      column <= column_index;
      for (int line = 0; line < 8; line++) begin
        window[3+line] <= column_data[20*line +: 20];
      end
    end else if (row_end || (tail_advance && last_column)) begin
      column <= 10'd0;
    end else if (tail_advance) begin
      column <= column + 10'd1;
    end
  end

  always_comb begin
    for (int line = 0; line < 3; line++) begin
      history[line] = macro_rdata[read_macro][20*line +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if ((state == CAPTURE) || (state == TAIL_CAPTURE)) begin
      for (int line = 0; line < 3; line++) begin
        window[line] <= history[line];
      end
    end
  end

  assign macro_wdata = {4'd0, window[10], window[9], window[8]};

  // output credit: the queue is never overrun by the filter pipeline
  localparam int QUEUE_DEPTH = 8;

  logic [3:0] reserved;
  logic       credit;
  logic       issue_valid;
  logic       pop;

  assign credit = (reserved < 4'(QUEUE_DEPTH));
  assign issue_valid = ((state == ISSUE) || (state == TAIL_ISSUE)) && credit;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, issue_valid} - {3'd0, pop};
    end
  end

  // taps of the line being issued
  logic [1:0]  issue_number;
  logic [3:0]  tail_base;
  logic [3:0]  issue_position [4];
  logic [39:0] luma_samples;
  logic [39:0] chroma_samples;
  logic [31:0] issue_coefs;
  logic [3:0]  issue_phase;
  logic [9:0]  issue_line;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      if (state == TAIL_ISSUE) begin
        issue_position[tap] = ((tail_base + 4'(tap)) > 4'd2) ? 4'd2 : tail_base + 4'(tap);
      end else if ((row == 8'd0) && (({1'b0, line_base[issue_number]} + 4'(tap)) < 4'd3)) begin
        issue_position[tap] = 4'd3;
      end else begin
        issue_position[tap] = {1'b0, line_base[issue_number]} + 4'(tap);
      end
      luma_samples[10*tap +: 10] = window[issue_position[tap]][19:10];
      chroma_samples[10*tap +: 10] = window[issue_position[tap]][9:0];
    end
    issue_phase = (state == TAIL_ISSUE) ? line_step[11:8] : line_phase[issue_number];
    issue_coefs = job_vcoef[32*issue_phase +: 32];
    issue_line = first_line + {8'd0, issue_number};
  end

  logic       luma_valid;
  logic [9:0] luma_value;
  logic [9:0] luma_tag;
  // the chroma pipe runs in step with the luma pipe, so only the luma valid is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic       chroma_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] chroma_value;
  logic [9:0] chroma_tag;

  ids_lane_dot_product #(
    .TAPS      (4),
    .TAG_WIDTH (10)
  ) u_luma (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (job_start || job_abort),
    .in_valid   (issue_valid),
    .in_samples (luma_samples),
    .in_coefs   (issue_coefs),
    .in_tag     (issue_line),
    .out_valid  (luma_valid),
    .out_value  (luma_value),
    .out_tag    (luma_tag)
  );

  ids_lane_dot_product #(
    .TAPS      (4),
    .TAG_WIDTH (10)
  ) u_chroma (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (job_start || job_abort),
    .in_valid   (issue_valid),
    .in_samples (chroma_samples),
    .in_coefs   (issue_coefs),
    .in_tag     (column),
    .out_valid  (chroma_valid),
    .out_value  (chroma_value),
    .out_tag    (chroma_tag)
  );

  // output queue
  logic [39:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
    end else begin
      if (luma_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      queue[queue_write[2:0]] <= {luma_tag, chroma_tag, luma_value, chroma_value};
    end
  end

  assign pixel_valid = (queue_write != queue_read);
  assign pop = pixel_valid && pixel_ready;
  assign pixel_line = queue[queue_read[2:0]][39:30];
  assign pixel_column = queue[queue_read[2:0]][29:20];
  assign pixel_data = queue[queue_read[2:0]][19:0];

  // sequence
  logic last_row;

  assign last_row = (row == block_rows - 8'd1);
  assign last_column = (column == job_out_width - 10'd1);
  assign column_ready = (state == WAIT_COLUMN);
  assign tail_advance = (state == TAIL_ISSUE) && credit;
  assign row_end = last_column
                 && (((state == CAPTURE) && (line_count == 3'd0))
                  || ((state == ISSUE) && credit && ({1'b0, issue_number} == line_count - 3'd1)));

  always_ff @(posedge clk) begin
    if (state == TAIL_CHECK) begin
      tail_base <= ((step_index + 14'd2 - {3'd0, frame_lines}) > 14'd3) ? 4'd3
                 : 4'(step_index + 14'd2 - {3'd0, frame_lines});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= DONE;
      row <= 8'd0;
      first_line <= 10'd0;
      line_step <= 26'd0;
      line_count <= 3'd0;
      issue_number <= 2'd0;
    end else if (job_start) begin
      state <= SETUP_CHECK;
      row <= 8'd0;
      first_line <= 10'd0;
      line_step <= 26'd0;
      line_count <= 3'd0;
      issue_number <= 2'd0;
    end else begin
      case (state)
        SETUP_CHECK: begin
          state <= SETUP_NEXT;
        end
        SETUP_NEXT: begin
          if (line_active) begin
            line_count <= line_count + 3'd1;
            line_step <= line_step_next;
            state <= SETUP_CHECK;
          end else begin
            state <= WAIT_COLUMN;
          end
        end
        WAIT_COLUMN: begin
          if (column_valid) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          issue_number <= 2'd0;
          state <= ISSUE;
          if (line_count == 3'd0) begin
            state <= WAIT_COLUMN;
          end
        end
        ISSUE: begin
          if (credit) begin
            issue_number <= issue_number + 2'd1;
            if ({1'b0, issue_number} == line_count - 3'd1) begin
              state <= WAIT_COLUMN;
            end
          end
        end
        TAIL_CHECK: begin
          state <= TAIL_READ;
          if (first_line == job_out_lines) begin
            state <= DONE;
          end
        end
        TAIL_READ: begin
          state <= TAIL_CAPTURE;
        end
        TAIL_CAPTURE: begin
          issue_number <= 2'd0;
          state <= TAIL_ISSUE;
        end
        TAIL_ISSUE: begin
          if (credit) begin
            if (last_column) begin
              first_line <= first_line + 10'd1;
              line_step <= line_step_next;
              state <= TAIL_CHECK;
            end else begin
              state <= TAIL_READ;
            end
          end
        end
        default: begin
          state <= DONE;
        end
      endcase

      if (row_end) begin
        first_line <= first_line + {7'd0, line_count};
        line_count <= 3'd0;
        row <= row + 8'd1;
        state <= last_row ? TAIL_CHECK : SETUP_CHECK;
      end
    end
  end

endmodule
