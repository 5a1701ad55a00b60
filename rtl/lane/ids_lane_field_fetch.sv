module ids_lane_field_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [7:0]   block_columns,
  input  logic [9:0]   job_in_lines,
  input  logic [15:0]  job_ring_base,
  input  logic [1:0]   job_buf_cur,
  input  logic         job_parity,
  output logic         rd1_req_valid,
  input  logic         rd1_req_ready,
  output logic [35:0]  rd1_req_addr,
  output logic [3:0]   rd1_req_beats,
  input  logic         rd1_ret_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rd1_ret_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         block_ready,
  input  logic         block_done,
  input  logic [2:0]   line_a,
  input  logic [2:0]   line_b,
  output logic [159:0] pixels_a,
  output logic [159:0] pixels_b
);

  // a group is three blocks, 24 pixels or four beats of each of five lines
  typedef enum logic [2:0] {
    IDLE,
    LINE,
    OFFSET,
    REQUEST,
    DONE
  } state_t;

  state_t state;

  logic [7:0] block_rows;

  assign block_rows = job_in_lines[9:2];

  // one array for each half, to stay a register file of its own
  logic [119:0] storage_even [5][4];
  logic [119:0] storage_odd  [5][4];

  // fetch position
  logic [7:0]  fetch_row;
  logic [7:0]  fetch_group_column;
  logic [6:0]  fetch_group;
  logic [2:0]  fetch_line;
  logic        fetch_half;
  logic [1:0]  half_reserved;
  logic [1:0]  half_arrived;
  logic [10:0] line_signed;
  logic [9:0]  line_number;
  logic [17:0] line_offset;
  logic        last_group;
  logic        consume_group;
  logic        consume_half;

  assign last_group = ({1'b0, fetch_group_column} + 9'd3) >= {1'b0, block_columns};

  always_ff @(posedge clk) begin
    if (state == LINE) begin
      line_signed <= {1'b0, fetch_row, 2'd0} + {8'd0, fetch_line} - {10'd0, job_parity};
    end
  end

  always_comb begin
    if (line_signed[10]) begin
      line_number = 10'd0;
    end else if (line_signed[9:0] > job_in_lines - 10'd1) begin
      line_number = job_in_lines - 10'd1;
    end else begin
      line_number = line_signed[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      line_offset <= {line_number, 8'd0} + {2'd0, line_number, 6'd0} + {9'd0, fetch_group, 2'd0};
    end
  end

  assign rd1_req_valid = (state == REQUEST);
  assign rd1_req_addr = {job_ring_base, 20'd0} + {16'd0, job_buf_cur, 18'd0} + {18'd0, line_offset};
  assign rd1_req_beats = 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= DONE;
      fetch_row <= 8'd0;
      fetch_group_column <= 8'd0;
      fetch_group <= 7'd0;
      fetch_line <= 3'd0;
      fetch_half <= 1'b0;
    end else if (job_start) begin
      state <= IDLE;
      fetch_row <= 8'd0;
      fetch_group_column <= 8'd0;
      fetch_group <= 7'd0;
      fetch_line <= 3'd0;
      fetch_half <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!half_reserved[fetch_half]) begin
            state <= LINE;
          end
        end
        LINE: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (rd1_req_ready) begin
            if (fetch_line != 3'd4) begin
              fetch_line <= fetch_line + 3'd1;
              state <= LINE;
            end else begin
              fetch_line <= 3'd0;
              fetch_half <= !fetch_half;
              state <= IDLE;
              if (!last_group) begin
                fetch_group_column <= fetch_group_column + 8'd3;
                fetch_group <= fetch_group + 7'd1;
              end else begin
                fetch_group_column <= 8'd0;
                fetch_group <= 7'd0;
                fetch_row <= fetch_row + 8'd1;
                if (fetch_row == block_rows - 8'd1) begin
                  state <= DONE;
                end
              end
            end
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // return beats, in request order
  logic [1:0] return_beat;
  logic [2:0] return_line;
  logic       return_half;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      return_beat <= 2'd0;
      return_line <= 3'd0;
      return_half <= 1'b0;
    end else if (rd1_ret_valid) begin
      return_beat <= return_beat + 2'd1;
      if (return_beat == 2'd3) begin
        if (return_line == 3'd4) begin
          return_line <= 3'd0;
          return_half <= !return_half;
        end else begin
          return_line <= return_line + 3'd1;
        end
      end
    end
  end

  // slots 0 to 2 in bits 59:0 and 3 to 5 in bits 123:64
  always_ff @(posedge clk) begin
    if (rd1_ret_valid && !return_half) begin
      storage_even[return_line][return_beat] <= {rd1_ret_data[123:64], rd1_ret_data[59:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rd1_ret_valid && return_half) begin
      storage_odd[return_line][return_beat] <= {rd1_ret_data[123:64], rd1_ret_data[59:0]};
    end
  end

  // half state
  logic [1:0] block_in_group;
  logic [7:0] consume_column;

  assign consume_group = block_done && ((block_in_group == 2'd2) || (consume_column == block_columns - 8'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      half_reserved <= 2'b00;
      half_arrived <= 2'b00;
    end else begin
      if ((state == REQUEST) && rd1_req_ready && (fetch_line == 3'd0)) begin
        half_reserved[fetch_half] <= 1'b1;
      end
      if (rd1_ret_valid && (return_beat == 2'd3) && (return_line == 3'd4)) begin
        half_arrived[return_half] <= 1'b1;
      end
      if (consume_group) begin
        half_reserved[consume_half] <= 1'b0;
        half_arrived[consume_half] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      consume_half <= 1'b0;
      block_in_group <= 2'd0;
      consume_column <= 8'd0;
    end else if (block_done) begin
      if (consume_group) begin
        consume_half <= !consume_half;
        block_in_group <= 2'd0;
      end else begin
        block_in_group <= block_in_group + 2'd1;
      end
      if (consume_column == block_columns - 8'd1) begin
        consume_column <= 8'd0;
      end else begin
        consume_column <= consume_column + 8'd1;
      end
    end
  end

  assign block_ready = half_arrived[consume_half];

  // pixels of the current block on two lines
  logic [479:0] group_line_a;
  logic [479:0] group_line_b;

  assign group_line_a = consume_half
                      ? {storage_odd[line_a][3], storage_odd[line_a][2], storage_odd[line_a][1], storage_odd[line_a][0]}
                      : {storage_even[line_a][3], storage_even[line_a][2], storage_even[line_a][1], storage_even[line_a][0]};
  assign group_line_b = consume_half
                      ? {storage_odd[line_b][3], storage_odd[line_b][2], storage_odd[line_b][1], storage_odd[line_b][0]}
                      : {storage_even[line_b][3], storage_even[line_b][2], storage_even[line_b][1], storage_even[line_b][0]};
  // registered, because the interpolator compares these pixels in its next stage
  always_ff @(posedge clk) begin
    pixels_a <= group_line_a[160*block_in_group +: 160];
    pixels_b <= group_line_b[160*block_in_group +: 160];
  end

endmodule
