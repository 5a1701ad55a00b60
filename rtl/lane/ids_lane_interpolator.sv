module ids_lane_interpolator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [7:0]   block_columns,
  input  logic [7:0]   block_rows,
  input  logic         job_parity,
  input  logic [12:0]  job_poor_sad,
  input  logic         vector_valid,
  output logic         vector_ready,
  input  logic [7:0]   vector_dx,
  input  logic [4:0]   vector_dy,
  output logic         wi_rd_valid,
  input  logic         wi_rd_ready,
  output logic         wi_rd_field,
  output logic [9:0]   wi_rd_line,
  output logic [7:0]   wi_rd_word,
  input  logic         wi_rd_rvalid,
  input  logic [63:0]  wi_rd_data,
  output logic         interp_block_done,
  input  logic         fetch_block_ready,
  output logic         fetch_block_done,
  output logic [2:0]   fetch_line_a,
  output logic [2:0]   fetch_line_b,
  input  logic [159:0] fetch_pixels_a,
  input  logic [159:0] fetch_pixels_b,
  output logic         segment_valid,
  input  logic         segment_ready,
  output logic [2:0]   segment_line,
  output logic [159:0] segment_data
);

  typedef enum logic [3:0] {
    IDLE,
    PLAN,
    READ,
    SCORE,
    DECIDE,
    SELECT,
    LOAD,
    BUILD,
    MERGE,
    PRESENT,
    FINISH,
    DONE
  } state_t;

  state_t state;



  logic [7:0] row;
  logic [7:0] column;

  // read plan for the smoothed vector
  logic [10:0] start_a;
  logic [10:0] start_b;
  logic [9:0]  first_line_a;
  logic [9:0]  first_line_b;
  logic [7:0]  word_a;
  logic [7:0]  word_b;
  logic [2:0]  offset_a;
  logic [2:0]  offset_b;

  assign word_a = start_a[10:3];
  assign word_b = start_b[10:3];
  assign offset_a = start_a[2:0];
  assign offset_b = start_b[2:0];

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      start_a <= {column, 3'd0} - {{3{vector_dx[7]}}, vector_dx};
      start_b <= {column, 3'd0} + {{3{vector_dx[7]}}, vector_dx};
      first_line_a <= {row, 2'd0} - {{5{vector_dy[4]}}, vector_dy};
      first_line_b <= {row, 2'd0} + {{5{vector_dy[4]}}, vector_dy};
    end
  end

  // window reads: per line, field n-1 word (and the next one when unaligned), then field n+1
  logic [1:0] request_line;
  logic [1:0] request_step;
  logic       request_last;
  logic [1:0] response_line;
  logic [1:0] response_step;
  logic       response_line_end;
  logic       response_last;

  function automatic logic [1:0] next_step(input logic [1:0] step, input logic [2:0] skew_a,
                                           input logic [2:0] skew_b);
    logic [1:0] following;
    following = step + 2'd1;
    if ((following == 2'd1) && (skew_a == 3'd0)) begin
      following = 2'd2;
    end
    if ((following == 2'd3) && (skew_b == 3'd0)) begin
      following = 2'd0;
    end
    return following;
  endfunction

  assign request_last = (request_line == 2'd3) && (next_step(request_step, offset_a, offset_b) == 2'd0);
  assign response_line_end = (next_step(response_step, offset_a, offset_b) == 2'd0);
  assign response_last = (response_line == 2'd3) && response_line_end;

  assign wi_rd_valid = (state == READ);
  assign wi_rd_field = request_step[1];
  assign wi_rd_line = (request_step[1] ? first_line_b : first_line_a) + {8'd0, request_line};
  assign wi_rd_word = (request_step[1] ? word_b : word_a) + {7'd0, request_step[0]};

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      request_line <= 2'd0;
      request_step <= 2'd0;
    end else if (wi_rd_valid && wi_rd_ready) begin
      request_step <= next_step(request_step, offset_a, offset_b);
      if (next_step(request_step, offset_a, offset_b) == 2'd0) begin
        request_line <= request_line + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort || (state == PLAN)) begin
      response_line <= 2'd0;
      response_step <= 2'd0;
    end else if (wi_rd_rvalid) begin
      response_step <= next_step(response_step, offset_a, offset_b);
      if (response_line_end) begin
        response_line <= response_line + 2'd1;
      end
    end
  end

  logic [63:0] staged [4];

  always_ff @(posedge clk) begin
    if (wi_rd_rvalid) begin
      staged[response_step] <= wi_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      interp_block_done <= 1'b0;
    end else begin
      interp_block_done <= wi_rd_rvalid && response_last;
    end
  end

  // score pipeline: align, difference, three adder levels, accumulate
  logic [5:0]  score_valid;
  logic [1:0]  score_line [6];
  logic [127:0] span_a;
  logic [127:0] span_b;
  logic [7:0]  pixel_a [8];
  logic [7:0]  pixel_b [8];
  logic [7:0]  difference [8];
  logic [8:0]  pair_sum [4];
  logic [9:0]  quad_sum [2];
  logic [10:0] block_line_sum;
  logic [12:0] score;
  logic [9:0]  motion_luma [4][8];

  assign span_a = {staged[1], staged[0]} >> {offset_a, 3'd0};
  assign span_b = {staged[3], staged[2]} >> {offset_b, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      score_valid <= 6'd0;
    end else begin
      score_valid <= {score_valid[4:0], wi_rd_rvalid && response_line_end};
    end
  end

  always_ff @(posedge clk) begin
    score_line[0] <= response_line;
    for (int stage = 1; stage < 6; stage++) begin
      score_line[stage] <= score_line[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      pixel_a[pixel] <= span_a[8*pixel +: 8];
      pixel_b[pixel] <= span_b[8*pixel +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (pixel_a[pixel] > pixel_b[pixel]) begin
        difference[pixel] <= pixel_a[pixel] - pixel_b[pixel];
      end else begin
        difference[pixel] <= pixel_b[pixel] - pixel_a[pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid[1]) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        motion_luma[score_line[1]][pixel] <= {({1'b0, pixel_a[pixel]} + {1'b0, pixel_b[pixel]}), 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= {1'b0, difference[2*pair]} + {1'b0, difference[2*pair+1]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] <= {1'b0, pair_sum[2*quad]} + {1'b0, pair_sum[2*quad+1]};
    end
    block_line_sum <= {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  end

  always_ff @(posedge clk) begin
    if (state == PLAN) begin
      score <= 13'd0;
    end else if (score_valid[5]) begin
      score <= score + {2'd0, block_line_sum};
    end
  end

  // output lines: frame line l is field n's line when l[0] equals the parity, else built line l / 2
  logic [2:0]   frame_line;
  logic         poor;
  logic         built_line;
  logic [9:0]   upper_luma [8];
  logic [9:0]   lower_luma [8];
  logic [9:0]   motion_value [8];
  logic [10:0]  chroma_sum [8];
  logic [9:0]   limited_luma [8];
  logic [159:0] original_pixels;

  assign built_line = (frame_line[0] != job_parity);

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      if (built_line) begin
        fetch_line_a <= {1'b0, frame_line[2:1]};
        fetch_line_b <= {1'b0, frame_line[2:1]} + 3'd1;
      end else begin
        fetch_line_a <= {1'b0, frame_line[2:1]} + {2'd0, job_parity};
        fetch_line_b <= {1'b0, frame_line[2:1]} + {2'd0, job_parity};
      end
    end
  end

  // three-point median as two compare stages
  always_ff @(posedge clk) begin
    if (state == BUILD) begin
      original_pixels <= fetch_pixels_a;
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (fetch_pixels_a[20*pixel+10 +: 10] < fetch_pixels_b[20*pixel+10 +: 10]) begin
          lower_luma[pixel] <= fetch_pixels_a[20*pixel+10 +: 10];
          upper_luma[pixel] <= fetch_pixels_b[20*pixel+10 +: 10];
        end else begin
          lower_luma[pixel] <= fetch_pixels_b[20*pixel+10 +: 10];
          upper_luma[pixel] <= fetch_pixels_a[20*pixel+10 +: 10];
        end
        motion_value[pixel] <= motion_luma[frame_line[2:1]][pixel];
        chroma_sum[pixel] <= {1'b0, fetch_pixels_a[20*pixel +: 10]} + {1'b0, fetch_pixels_b[20*pixel +: 10]} + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      for (int pixel = 0; pixel < 8; pixel++) begin
        limited_luma[pixel] <= (motion_value[pixel] < upper_luma[pixel]) ? motion_value[pixel] : upper_luma[pixel];
      end
    end
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (!built_line) begin
        segment_data[20*pixel +: 20] = original_pixels[20*pixel +: 20];
      end else if (!poor) begin
        segment_data[20*pixel +: 20] = {motion_value[pixel], chroma_sum[pixel][10:1]};
      end else if (limited_luma[pixel] > lower_luma[pixel]) begin
        segment_data[20*pixel +: 20] = {limited_luma[pixel], chroma_sum[pixel][10:1]};
      end else begin
        segment_data[20*pixel +: 20] = {lower_luma[pixel], chroma_sum[pixel][10:1]};
      end
    end
  end

  assign segment_valid = (state == PRESENT);
  assign segment_line = frame_line;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      poor <= (score > job_poor_sad);
    end
  end

  // block sequence
  assign vector_ready = (state == FINISH);
  assign fetch_block_done = (state == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= DONE;
      row <= 8'd0;
      column <= 8'd0;
      frame_line <= 3'd0;
    end else if (job_start) begin
      state <= IDLE;
      row <= 8'd0;
      column <= 8'd0;
      frame_line <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (vector_valid && fetch_block_ready) begin
            state <= PLAN;
          end
        end
        PLAN: begin
          state <= READ;
        end
        READ: begin
          if (wi_rd_ready && request_last) begin
            state <= SCORE;
          end
        end
        SCORE: begin
          if (score_valid[5] && (score_line[5] == 2'd3)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          frame_line <= 3'd0;
          state <= SELECT;
        end
        SELECT: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= BUILD;
        end
        BUILD: begin
          state <= MERGE;
        end
        MERGE: begin
          state <= PRESENT;
        end
        PRESENT: begin
          if (segment_ready) begin
            frame_line <= frame_line + 3'd1;
            state <= (frame_line == 3'd7) ? FINISH : SELECT;
          end
        end
        FINISH: begin
          state <= IDLE;
          if (column == block_columns - 8'd1) begin
            column <= 8'd0;
            row <= row + 8'd1;
            if (row == block_rows - 8'd1) begin
              state <= DONE;
            end
          end else begin
            column <= column + 8'd1;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
    end
  end

endmodule
