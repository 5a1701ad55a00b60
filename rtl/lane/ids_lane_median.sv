module ids_lane_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        job_start,
  input  logic        job_abort,
  input  logic [10:0] job_in_width,
  input  logic [9:0]  job_in_lines,
  input  logic        vec_valid,
  input  logic [7:0]  vec_dx,
  input  logic [4:0]  vec_dy,
  input  logic        vec_poor,
  output logic        store_read_valid,
  output logic [6:0]  store_read_word,
  input  logic [27:0] store_read_data_slot0,
  input  logic [27:0] store_read_data_slot1,
  output logic        store_write_valid,
  output logic        store_write_slot,
  output logic [6:0]  store_write_word,
  output logic [27:0] store_write_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_dx,
  output logic [4:0]  out_dy
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE,
    SHIFT,
    MEDIAN,
    CHECK,
    PUSH,
    FLUSH,
    ADVANCE,
    DONE
  } state_t;

  state_t state;

  logic [7:0] block_columns;
  logic [7:0] block_rows;

  assign block_columns = job_in_width[10:3];
  assign block_rows = job_in_lines[9:2];

  // incoming vector
  logic        pending;
  logic [13:0] pending_vector;
  logic        take_vector;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      pending <= 1'b0;
    end else if (vec_valid) begin
      pending <= 1'b1;
    end else if (take_vector) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      pending_vector <= {vec_poor, vec_dy, vec_dx};
    end
  end

  // position in the field: row equal to block_rows is the clamped row below the last
  logic [7:0] row;
  logic [7:0] column;
  logic       last_column;
  logic       virtual_row;

  assign last_column = (column == block_columns - 8'd1);
  assign virtual_row = (row == block_rows);

  // window of effective vectors, column then row (0 top, 2 bottom)
  logic [7:0]  window_dx [3][3];
  logic [4:0]  window_dy [3][3];
  logic [27:0] pair_top;
  logic [27:0] pair_middle;
  logic [13:0] held_even;
  logic [13:0] current_vector;
  logic [13:0] column_vector [3];
  logic [13:0] column_effective [3];

  always_comb begin
    if (column[0]) begin
      column_vector[0] = pair_top[27:14];
      column_vector[1] = pair_middle[27:14];
    end else begin
      column_vector[0] = pair_top[13:0];
      column_vector[1] = pair_middle[13:0];
    end
    if (row == 8'd1) begin
      column_vector[0] = column_vector[1];
    end
    column_vector[2] = virtual_row ? column_vector[1] : current_vector;
    for (int index = 0; index < 3; index++) begin
      column_effective[index] = column_vector[index][13] ? 14'd0 : column_vector[index];
    end
  end

  // store access
  assign store_read_valid = (state == READ);
  assign store_read_word = column[7:1];
  assign store_write_valid = (state == WRITE) && !virtual_row && (column[0] || last_column);
  assign store_write_slot = row[0];
  assign store_write_word = column[7:1];
  assign store_write_data = column[0] ? {current_vector, held_even} : {14'd0, current_vector};

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      if (row[0]) begin
        pair_top <= store_read_data_slot1;
        pair_middle <= store_read_data_slot0;
      end else begin
        pair_top <= store_read_data_slot0;
        pair_middle <= store_read_data_slot1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_vector) begin
      current_vector <= pending_vector;
    end
    if ((state == WRITE) && !column[0]) begin
      held_even <= current_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      for (int index = 0; index < 3; index++) begin
        if (column == 8'd0) begin
          for (int side = 0; side < 3; side++) begin
            window_dx[side][index] <= column_effective[index][7:0];
            window_dy[side][index] <= column_effective[index][12:8];
          end
        end else begin
          window_dx[0][index] <= window_dx[1][index];
          window_dy[0][index] <= window_dy[1][index];
          window_dx[1][index] <= window_dx[2][index];
          window_dy[1][index] <= window_dy[2][index];
          window_dx[2][index] <= column_effective[index][7:0];
          window_dy[2][index] <= column_effective[index][12:8];
        end
      end
    end else if (state == FLUSH) begin
      for (int index = 0; index < 3; index++) begin
        window_dx[0][index] <= window_dx[1][index];
        window_dy[0][index] <= window_dy[1][index];
        window_dx[1][index] <= window_dx[2][index];
        window_dy[1][index] <= window_dy[2][index];
      end
    end
  end

  // rank count over the nine values, one candidate a cycle
  logic [3:0]  candidate;
  logic        rank_valid;
  logic [7:0]  rank_dx;
  logic [4:0]  rank_dy;
  logic [8:0]  dx_below;
  logic [8:0]  dx_not_above;
  logic [8:0]  dy_below;
  logic [8:0]  dy_not_above;
  logic [7:0]  median_dx;
  logic [4:0]  median_dy;
  logic [7:0]  candidate_dx;
  logic [4:0]  candidate_dy;

  always_comb begin
    candidate_dx = window_dx[0][0];
    candidate_dy = window_dy[0][0];
    for (int side = 0; side < 3; side++) begin
      for (int index = 0; index < 3; index++) begin
        if (candidate == 4'(3 * side + index)) begin
          candidate_dx = window_dx[side][index];
          candidate_dy = window_dy[side][index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= (state == MEDIAN) && (candidate < 4'd9);
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEDIAN) begin
      candidate <= candidate + 4'd1;
    end else begin
      candidate <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    rank_dx <= candidate_dx;
    rank_dy <= candidate_dy;
    for (int side = 0; side < 3; side++) begin
      for (int index = 0; index < 3; index++) begin
        dx_below[3*side+index] <= $signed(window_dx[side][index]) < $signed(candidate_dx);
        dx_not_above[3*side+index] <= $signed(window_dx[side][index]) <= $signed(candidate_dx);
        dy_below[3*side+index] <= $signed(window_dy[side][index]) < $signed(candidate_dy);
        dy_not_above[3*side+index] <= $signed(window_dy[side][index]) <= $signed(candidate_dy);
      end
    end
  end

  function automatic logic [3:0] count_ones(input logic [8:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int index = 0; index < 9; index++) begin
      total = total + {3'd0, bits[index]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (rank_valid && (count_ones(dx_below) <= 4'd4) && (count_ones(dx_not_above) >= 4'd5)) begin
      median_dx <= rank_dx;
    end
    if (rank_valid && (count_ones(dy_below) <= 4'd4) && (count_ones(dy_not_above) >= 4'd5)) begin
      median_dy <= rank_dy;
    end
  end

  // validity of the smoothed vector for block (row - 1, median column)
  logic [7:0]  median_column;
  logic [7:0]  median_row;
  logic [10:0] left_room;
  logic [10:0] right_room;
  logic [9:0]  top_room;
  logic [9:0]  bottom_room;
  logic [10:0] horizontal_limit;
  logic [9:0]  vertical_limit;
  logic [7:0]  dx_magnitude;
  logic [4:0]  dy_magnitude;

  logic flushing;

  assign median_column = flushing ? column : column - 8'd1;
  assign median_row = row - 8'd1;

  always_ff @(posedge clk) begin
    left_room <= {median_column, 3'd0};
    right_room <= job_in_width - 11'd8 - {median_column, 3'd0};
    top_room <= {median_row, 2'd0};
    bottom_room <= job_in_lines - 10'd4 - {median_row, 2'd0};
    horizontal_limit <= (left_room < right_room) ? left_room : right_room;
    vertical_limit <= (top_room < bottom_room) ? top_room : bottom_room;
    dx_magnitude <= median_dx[7] ? 8'd0 - median_dx : median_dx;
    dy_magnitude <= median_dy[4] ? 5'd0 - median_dy : median_dy;
  end

  // smoothed vector queue
  logic [12:0] queue [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic        queue_full;
  logic [12:0] chosen;

  assign queue_full = (queue_write - queue_read) == 3'd4;
  assign chosen = (({3'd0, dx_magnitude} <= horizontal_limit) && ({5'd0, dy_magnitude} <= vertical_limit))
                ? {median_dy, median_dx} : {window_dy[1][1], window_dx[1][1]};

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if ((state == PUSH) && !queue_full) begin
        queue_write <= queue_write + 3'd1;
      end
      if (out_valid && out_ready) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == PUSH) && !queue_full) begin
      queue[queue_write[1:0]] <= chosen;
    end
  end

  assign out_valid = (queue_write != queue_read);
  assign out_dx = queue[queue_read[1:0]][7:0];
  assign out_dy = queue[queue_read[1:0]][12:8];

  // sequence
  logic [3:0] wait_count;

  assign take_vector = (state == IDLE) && pending && !virtual_row;

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= DONE;
      row <= 8'd0;
      column <= 8'd0;
      flushing <= 1'b0;
      wait_count <= 4'd0;
    end else if (job_start) begin
      state <= IDLE;
      row <= 8'd0;
      column <= 8'd0;
      flushing <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take_vector || virtual_row) begin
            state <= ((row != 8'd0) && !column[0]) ? READ : WRITE;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= WRITE;
        end
        WRITE: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= ((row != 8'd0) && (column != 8'd0)) ? MEDIAN : ADVANCE;
        end
        MEDIAN: begin
          if (candidate == 4'd9) begin
            state <= CHECK;
            wait_count <= 4'd0;
          end
        end
        CHECK: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          if (!queue_full) begin
            if (last_column && !flushing) begin
              state <= FLUSH;
            end else begin
              state <= ADVANCE;
            end
          end
        end
        FLUSH: begin
          flushing <= 1'b1;
          state <= MEDIAN;
        end
        ADVANCE: begin
          flushing <= 1'b0;
          if (last_column) begin
            column <= 8'd0;
            row <= row + 8'd1;
            state <= virtual_row ? DONE : IDLE;
          end else begin
            column <= column + 8'd1;
            state <= IDLE;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

endmodule
