module ids_lane_hfilter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          job_start,
  input  logic          job_abort,
  input  logic [7:0]    block_columns,
  input  logic [7:0]    block_rows,
  input  logic [9:0]    job_out_width,
  input  logic [15:0]   job_h_step,
  input  logic [1023:0] job_hcoef,
  input  logic          segment_valid,
  output logic          segment_ready,
  input  logic [2:0]    segment_line,
  input  logic [159:0]  segment_data,
  output logic          column_valid,
  input  logic          column_ready,
  output logic [9:0]    column_index,
  output logic [159:0]  column_data
);

  typedef enum logic [2:0] {
    RECEIVE,
    SETTLE,
    DECIDE,
    ISSUE,
    ROW_END,
    DONE
  } state_t;

  state_t state;

  logic [7:0] column;
  logic [7:0] row;
  logic       last_block;

  assign last_block = (column == block_columns - 8'd1);

  // per frame line: luma 8c-7 to 8c+7, chroma samples 4c-7 to 4c+3 of each plane
  logic [9:0] luma_window   [8][15];
  logic [9:0] blue_window   [8][11];
  logic [9:0] red_window    [8][11];

  assign segment_ready = (state == RECEIVE);

  always_ff @(posedge clk) begin
    if (segment_valid && segment_ready) begin
      for (int position = 0; position < 7; position++) begin
        luma_window[segment_line][position] <= luma_window[segment_line][position+8];
        blue_window[segment_line][position] <= blue_window[segment_line][position+4];
        red_window[segment_line][position] <= red_window[segment_line][position+4];
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        luma_window[segment_line][7+pixel] <= segment_data[20*pixel+10 +: 10];
      end
      for (int sample = 0; sample < 4; sample++) begin
        blue_window[segment_line][7+sample] <= segment_data[40*sample +: 10];
        red_window[segment_line][7+sample] <= segment_data[40*sample+20 +: 10];
      end
    end
  end

  // output positions: next luma column, next chroma sample, next column to send
  logic [9:0]  luma_column;
  logic [25:0] luma_step;
  logic [8:0]  chroma_sample;
  logic [25:0] chroma_step;
  logic [9:0]  send_column;
  logic [13:0] luma_index;
  logic [13:0] chroma_index;
  logic [25:0] luma_step_next;
  logic [25:0] chroma_step_next;

  assign luma_index = luma_step[25:12];
  assign chroma_index = chroma_step[25:12];

  // next positions are summed a cycle ahead and trail the positions by one cycle. A position
  // steps at the end of an item and never in the cycle after it.
  always_ff @(posedge clk) begin
    luma_step_next <= luma_step + {10'd0, job_h_step};
    chroma_step_next <= chroma_step + {10'd0, job_h_step};
  end

  // readiness, registered every cycle from the positions
  logic       luma_go;
  logic       chroma_go;
  logic       luma_room;
  logic       chroma_room;
  logic [3:0] luma_base;
  logic [3:0] chroma_base;
  logic [3:0] luma_phase;
  logic [3:0] chroma_phase;
  logic [14:0] luma_offset;
  logic [14:0] chroma_offset;
  logic [9:0]  luma_lead;
  logic [9:0]  chroma_lead;

  assign luma_offset = {1'b0, luma_index} + 15'd4 - {4'd0, column, 3'd0};
  assign chroma_offset = {1'b0, chroma_index} + 15'd4 - {5'd0, column, 2'd0};
  assign luma_lead = luma_column - send_column;
  assign chroma_lead = {chroma_sample, 1'b0} - send_column;

  always_ff @(posedge clk) begin
    luma_go <= (luma_column < job_out_width)
             && (last_block || (luma_index <= {3'd0, column, 3'd3}));
    chroma_go <= ({chroma_sample, 1'b0} < job_out_width)
               && (last_block || (chroma_index < {4'd0, column, 2'd0}));
    luma_room <= (luma_lead < 10'd4);
    chroma_room <= (chroma_lead < 10'd3);
    luma_base <= (luma_offset > 15'd15) ? 4'd15 : luma_offset[3:0];
    chroma_base <= (chroma_offset > 15'd15) ? 4'd15 : chroma_offset[3:0];
    luma_phase <= luma_step[11:8];
    chroma_phase <= chroma_step[11:8];
  end

  // item being issued: eight lines of one luma column or of one chroma sample of each plane
  logic       issue_chroma;
  logic [3:0] issue_count;
  logic [3:0] tap_position [8];
  logic [63:0] tap_coefs;
  logic [4:0] position_sum [8];

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      position_sum[tap] = (chroma_go && chroma_room ? {1'b0, chroma_base} : {1'b0, luma_base}) + 5'(tap);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      issue_chroma <= chroma_go && chroma_room;
      for (int tap = 0; tap < 8; tap++) begin
        if ((column == 8'd0) && (position_sum[tap] < 5'd7)) begin
          tap_position[tap] <= 4'd7;
        end else if (chroma_go && chroma_room && (column == 8'd1) && (position_sum[tap] < 5'd3)) begin
          tap_position[tap] <= 4'd3;
        end else if (chroma_go && chroma_room && (position_sum[tap] > 5'd10)) begin
          tap_position[tap] <= 4'd10;
        end else if (position_sum[tap] > 5'd14) begin
          tap_position[tap] <= 4'd14;
        end else begin
          tap_position[tap] <= position_sum[tap][3:0];
        end
      end
      if (chroma_go && chroma_room) begin
        tap_coefs <= job_hcoef[64*chroma_phase +: 64];
      end else begin
        tap_coefs <= job_hcoef[64*luma_phase +: 64];
      end
    end
  end

  logic        issue_valid;
  logic [2:0]  issue_line;
  logic        issue_red;
  logic [79:0] issue_samples;
  logic [5:0]  issue_tag;
  logic        issue_end;

  assign issue_valid = (state == ISSUE);
  assign issue_line = issue_count[2:0];
  assign issue_red = issue_count[3];
  assign issue_end = issue_chroma ? (issue_count == 4'd15) : (issue_count == 4'd7);

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      if (!issue_chroma) begin
        issue_samples[10*tap +: 10] = luma_window[issue_line][tap_position[tap]];
      end else if (issue_red) begin
        issue_samples[10*tap +: 10] = red_window[issue_line][tap_position[tap]];
      end else begin
        issue_samples[10*tap +: 10] = blue_window[issue_line][tap_position[tap]];
      end
    end
    if (issue_chroma) begin
      issue_tag = {1'b1, issue_line, chroma_sample[0], issue_red};
    end else begin
      issue_tag = {1'b0, issue_line, luma_column[1:0]};
    end
  end

  logic       result_valid;
  logic [9:0] result_value;
  logic [5:0] result_tag;

  ids_lane_dot_product #(
    .TAPS      (8),
    .TAG_WIDTH (6)
  ) u_dot_product (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (job_start || job_abort),
    .in_valid   (issue_valid),
    .in_samples (issue_samples),
    .in_coefs   (tap_coefs),
    .in_tag     (issue_tag),
    .out_valid  (result_valid),
    .out_value  (result_value),
    .out_tag    (result_tag)
  );

  // results by column slot (column mod 4)
  logic [9:0] luma_result   [4][8];
  logic [9:0] chroma_result [4][8];
  logic [3:0] luma_filled;
  logic [3:0] chroma_filled;
  logic       result_chroma;
  logic [2:0] result_line;
  logic [1:0] result_slot;
  logic       send;

  assign result_chroma = result_tag[5];
  assign result_line = result_tag[4:2];
  assign result_slot = result_tag[1:0];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (result_chroma) begin
        chroma_result[result_slot][result_line] <= result_value;
      end else begin
        luma_result[result_slot][result_line] <= result_value;
      end
    end
  end

  assign column_valid = luma_filled[send_column[1:0]] && chroma_filled[send_column[1:0]];
  assign column_index = send_column;
  assign send = column_valid && column_ready;

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      column_data[20*line +: 20] = {luma_result[send_column[1:0]][line], chroma_result[send_column[1:0]][line]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      luma_filled <= 4'd0;
      chroma_filled <= 4'd0;
    end else begin
      if (send) begin
        luma_filled[send_column[1:0]] <= 1'b0;
        chroma_filled[send_column[1:0]] <= 1'b0;
      end
      if (result_valid && (result_line == 3'd7)) begin
        if (result_chroma) begin
          chroma_filled[result_slot] <= 1'b1;
        end else begin
          luma_filled[result_slot] <= 1'b1;
        end
      end
    end
  end

  // block and row sequence
  logic start_row;

  assign start_row = (state == ROW_END) && (send_column == job_out_width);

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort || start_row) begin
      luma_column <= 10'd0;
      luma_step <= 26'd0;
      chroma_sample <= 9'd0;
      chroma_step <= 26'd0;
    end else if ((state == ISSUE) && issue_end) begin
      if (issue_chroma) begin
        chroma_sample <= chroma_sample + 9'd1;
        chroma_step <= chroma_step_next;
      end else begin
        luma_column <= luma_column + 10'd1;
        luma_step <= luma_step_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort || start_row) begin
      send_column <= 10'd0;
    end else if (send) begin
      send_column <= send_column + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      issue_count <= issue_count + 4'd1;
    end else begin
      issue_count <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= DONE;
      column <= 8'd0;
      row <= 8'd0;
    end else if (job_start) begin
      state <= RECEIVE;
      column <= 8'd0;
      row <= 8'd0;
    end else begin
      case (state)
        RECEIVE: begin
          if (segment_valid && (segment_line == 3'd7)) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if ((chroma_go && chroma_room) || (luma_go && luma_room)) begin
            state <= ISSUE;
          end else if (!chroma_go && !luma_go) begin
            if (last_block) begin
              state <= ROW_END;
            end else begin
              column <= column + 8'd1;
              state <= RECEIVE;
            end
          end
        end
        ISSUE: begin
          if (issue_end) begin
            state <= SETTLE;
          end
        end
        ROW_END: begin
          if (start_row) begin
            column <= 8'd0;
            row <= row + 8'd1;
            state <= (row == block_rows - 8'd1) ? DONE : RECEIVE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

endmodule
