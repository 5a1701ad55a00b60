module ids_lane_tile_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [9:0]   job_out_width,
  input  logic [9:0]   job_out_lines,
  input  logic [27:0]  job_tile_base,
  input  logic [11:0]  job_tile_stride,
  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [9:0]   pixel_line,
  input  logic [9:0]   pixel_column,
  input  logic [19:0]  pixel_data,
  output logic         wr1_req_valid,
  input  logic         wr1_req_ready,
  output logic [35:0]  wr1_req_addr,
  output logic [3:0]   wr1_req_beats,
  output logic [1:0]   wr1_req_strb,
  output logic         wr1_beat_valid,
  input  logic         wr1_beat_ready,
  output logic [127:0] wr1_beat_data,
  output logic         wr1_beat_last,
  input  logic         wr1_done,
  output logic         tile_done
);

  // one partial beat for each of the four output lines that can be open at once
  logic [19:0] slot_pixels  [4][6];
  logic [2:0]  slot_fill    [4];
  logic [35:0] slot_address [4];
  logic [35:0] next_line_address;
  logic        line_carry;

  logic        accept;
  logic [1:0]  slot;
  logic        line_start;
  logic        line_end;
  logic [2:0]  position;
  logic        beat_full;
  logic [19:0] merged [6];

  logic        request_pending;
  logic        beat_pending;
  logic        active;

  assign pixel_ready = active && !request_pending && !beat_pending && !line_carry;
  assign accept = pixel_valid && pixel_ready;
  assign slot = pixel_line[1:0];
  assign line_start = (pixel_column == 10'd0);
  assign line_end = (pixel_column == job_out_width - 10'd1);
  assign position = line_start ? 3'd0 : slot_fill[slot];
  assign beat_full = (position == 3'd5) || line_end;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      if (3'(index) == position) begin
        merged[index] = pixel_data;
      end else if (line_start || (3'(index) > position)) begin
        merged[index] = 20'd0;
      end else begin
        merged[index] = slot_pixels[slot][index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int index = 0; index < 6; index++) begin
        slot_pixels[slot][index] <= beat_full ? 20'd0 : merged[index];
      end
      slot_fill[slot] <= beat_full ? 3'd0 : position + 3'd1;
      if (line_start) begin
        slot_address[slot] <= next_line_address + {35'd0, beat_full};
      end else if (beat_full) begin
        slot_address[slot] <= slot_address[slot] + 36'd1;
      end
    end
  end

  // the line address steps by the stride in two cycles, the low 12 bits first and their carry
  // in the next cycle. Pixels are held off while the carry is pending, which costs a cycle at
  // most once an output line.
  logic [12:0] line_low_sum;

  assign line_low_sum = {1'b0, next_line_address[11:0]} + {1'b0, job_tile_stride};

  always_ff @(posedge clk) begin
    if (job_start) begin
      next_line_address <= {job_tile_base, 8'd0};
    end else if (accept && line_start) begin
      next_line_address[11:0] <= line_low_sum[11:0];
    end else if (line_carry) begin
      next_line_address[35:12] <= next_line_address[35:12] + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      line_carry <= 1'b0;
    end else begin
      line_carry <= accept && line_start && line_low_sum[12];
    end
  end

  // one beat a burst; slots 0 to 2 in bits 59:0, 3 to 5 in bits 123:64
  always_ff @(posedge clk) begin
    if (accept && beat_full) begin
      wr1_req_addr <= line_start ? next_line_address : slot_address[slot];
      wr1_beat_data <= {4'd0, merged[5], merged[4], merged[3], 4'd0, merged[2], merged[1], merged[0]};
    end
  end

  assign wr1_req_valid = request_pending;
  assign wr1_req_beats = 4'd0;
  assign wr1_req_strb = 2'b11;
  assign wr1_beat_valid = beat_pending;
  assign wr1_beat_last = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      request_pending <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      if (accept && beat_full) begin
        request_pending <= 1'b1;
        beat_pending <= 1'b1;
      end else begin
        if (wr1_req_ready) begin
          request_pending <= 1'b0;
        end
        if (wr1_beat_ready) begin
          beat_pending <= 1'b0;
        end
      end
    end
  end

  // completion of the tile
  logic [9:0] outstanding;
  logic       all_sent;
  logic       issued;

  assign issued = request_pending && wr1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      outstanding <= 10'd0;
    end else begin
      outstanding <= outstanding + {9'd0, issued} - {9'd0, wr1_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start || job_abort) begin
      all_sent <= 1'b0;
    end else if (accept && line_end && (pixel_line == job_out_lines - 10'd1)) begin
      all_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      active <= 1'b0;
      tile_done <= 1'b0;
    end else if (job_start) begin
      active <= 1'b1;
      tile_done <= 1'b0;
    end else begin
      tile_done <= 1'b0;
      if (active && all_sent && !request_pending && !beat_pending && (outstanding == 10'd0) && !wr1_done) begin
        active <= 1'b0;
        tile_done <= 1'b1;
      end
    end
  end

endmodule
