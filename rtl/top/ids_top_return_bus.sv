module ids_top_return_bus (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fab_down,
  input  logic [7:0]        flush,
  input  logic [7:0]        mflush,
  input  logic [7:0]        mret_pull,
  output logic [7:0]        mret_valid,
  output logic [7:0][127:0] mret_data,
  input  logic [7:0][6:0]   fill_pointer_gray,
  output logic [7:0]        region_empty,
  output logic [3:0]        buffer_read_enable,
  output logic [6:0]        buffer_read_address,
  input  logic [3:0][127:0] buffer_read_data
);

  logic              clear;
  logic [7:0][6:0]   fill_pointer;
  logic [7:0][6:0]   drain_pointer;
  logic [7:0]        pull_capture;
  logic [7:0]        pull;
  logic [7:0]        eligible;
  logic [7:0]        pick;
  logic [2:0]        pick_index;
  logic              read_valid;
  logic [2:0]        read_lane;
  logic              data_valid;
  logic [2:0]        data_lane;
  logic              out_valid;
  logic [2:0]        out_lane;
  logic [127:0]      out_data;
  logic              west_valid;
  logic [1:0]        west_lane;
  logic [127:0]      west_data;
  logic              east_valid;
  logic [1:0]        east_lane;
  logic [127:0]      east_data;

  assign clear = fab_down;

  // fill pointers of the return regions from clk_fab
  for (genvar n = 0; n < 8; n++) begin : g_fill
    ids_top_pointer_receive #(
      .WIDTH (7)
    ) u_fill_pointer (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (clear),
      .gray   (fill_pointer_gray[n]),
      .binary (fill_pointer[n])
    );
  end

  // pull capture above each lane, then a relay register that the arbiter reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_capture <= 8'd0;
    end else begin
      pull_capture <= mret_pull & ~mflush;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pull <= 8'd0;
    end else begin
      pull <= pull_capture;
    end
  end

  // one beat a cycle over the lanes that pull and have one
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      eligible[n] = pull[n] && !flush[n] && drain_pointer[n] != fill_pointer[n];
      region_empty[n] = drain_pointer[n] == fill_pointer[n];
    end
  end

  ids_top_round_robin u_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .request     (eligible),
    .grant       (pick),
    .grant_index (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drain_pointer <= '0;
      read_valid <= 1'b0;
      buffer_read_enable <= 4'd0;
      data_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        drain_pointer[n] <= drain_pointer[n] + 7'(pick[n]);
      end
      read_valid <= pick != 8'd0;
      for (int b = 0; b < 4; b++) begin
        buffer_read_enable[b] <= pick != 8'd0 && pick_index[2:1] == 2'(b);
      end
      data_valid <= read_valid;
      out_valid <= data_valid;
    end
  end

  // buffer read, then the buffer output register
  always_ff @(posedge clk) begin
    read_lane <= pick_index;
    buffer_read_address <= {pick_index[0], drain_pointer[pick_index][5:0]};
    data_lane <= read_lane;
    out_lane <= data_lane;
    if (data_valid) begin
      out_data <= buffer_read_data[data_lane[2:1]];
    end
  end

  // two strip stages: one for each half of the lane row, then one above each lane
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= out_valid && !out_lane[2];
      east_valid <= out_valid && out_lane[2];
    end
  end

  // a beat already in the half stage when the clk_fab side goes down still goes
  // out. It reaches the lane before mflush does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mret_valid <= 8'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        mret_valid[n] <= west_valid && west_lane == 2'(n);
        mret_valid[n + 4] <= east_valid && east_lane == 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !out_lane[2]) begin
      west_lane <= out_lane[1:0];
      west_data <= out_data;
    end
    if (out_valid && out_lane[2]) begin
      east_lane <= out_lane[1:0];
      east_data <= out_data;
    end
    for (int n = 0; n < 4; n++) begin
      if (west_valid && west_lane == 2'(n)) begin
        mret_data[n] <= west_data;
      end
      if (east_valid && east_lane == 2'(n)) begin
        mret_data[n + 4] <= east_data;
      end
    end
  end

endmodule
