module ids_top_write_bus (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fab_down,
  input  logic [7:0]        lane_enable,
  input  logic [7:0]        flush,
  input  logic [7:0]        mflush,
  input  logic [7:0]        mwr_valid,
  input  logic [7:0][127:0] mwr_data,
  input  logic [7:0]        mwr_last,
  output logic [7:0]        mwr_ready,
  input  logic [7:0]        burst_claim,
  output logic [7:0]        burst_landed,
  input  logic [7:0][5:0]   drain_pointer_gray,
  output logic [7:0]        region_empty,
  output logic [1:0]        buffer_write_enable,
  output logic [6:0]        buffer_write_address,
  output logic [127:0]      buffer_write_data
);

  logic              clear;
  logic [7:0]        capture_valid;
  logic [7:0][127:0] capture_data;
  logic [7:0]        capture_last;
  logic [7:0]        relay_valid;
  logic [7:0]        ready_relay;
  logic [7:0]        slot_valid;
  logic [7:0][2:0]   hold_off;
  logic [7:0]        slot_load;
  logic [7:0][5:0]   grant_pointer;
  logic [7:0][5:0]   drain_pointer;
  logic [7:0][5:0]   region_used;
  logic [7:0][4:0]   fill_pointer;
  logic [7:0]        eligible;
  logic [7:0]        pick;
  logic [2:0]        pick_index;
  logic [7:0]        granted;
  logic [2:0]        granted_index;
  logic [3:0]        west_grant;
  logic [3:0]        east_grant;
  logic [2:0]        select_index;
  logic              west_valid;
  logic [2:0]        west_lane;
  logic [127:0]      west_data;
  logic              west_last;
  logic              east_valid;
  logic [2:0]        east_lane;
  logic [127:0]      east_data;
  logic              east_last;
  logic [127:0]      west_select;
  logic [127:0]      east_select;
  logic              west_select_last;
  logic              east_select_last;
  logic              store_valid;
  logic [2:0]        store_lane;
  logic              store_last;
  logic [2:0]        write_lane;

  assign clear = fab_down;

  // drain pointers of the write regions from clk_fab
  for (genvar n = 0; n < 8; n++) begin : g_drain
    ids_top_pointer_receive #(
      .WIDTH (6)
    ) u_drain_pointer (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (clear),
      .gray   (drain_pointer_gray[n]),
      .binary (drain_pointer[n])
    );
  end

  // beat capture above each lane. The beat stays in the capture register until it
  // is selected, because the lane holds it on the port until after mwr_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 8'd0;
      relay_valid <= 8'd0;
    end else begin
      capture_valid <= mwr_valid & ~mflush;
      relay_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= mwr_data;
    capture_last <= mwr_last;
  end

  // beat slots, closed for five cycles after a grant as the request slots are
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      slot_load[n] = relay_valid[n] && !slot_valid[n] && hold_off[n] == 3'd0 && lane_enable[n] && !flush[n];
      region_used[n] = grant_pointer[n] - drain_pointer[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= 8'd0;
      hold_off <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (granted[n]) begin
          slot_valid[n] <= 1'b0;
          hold_off[n] <= 3'd5;
        end else if (hold_off[n] != 3'd0) begin
          hold_off[n] <= hold_off[n] - 3'd1;
        end else if (slot_load[n]) begin
          slot_valid[n] <= 1'b1;
        end
      end
    end
  end

  // one grant a cycle, only into a region with space
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      eligible[n] = slot_valid[n] && !granted[n] && lane_enable[n] && !flush[n] && !region_used[n][5];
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
      granted <= 8'd0;
      grant_pointer <= '0;
      ready_relay <= 8'd0;
      west_grant <= 4'd0;
      east_grant <= 4'd0;
    end else begin
      granted <= pick;
      for (int n = 0; n < 8; n++) begin
        grant_pointer[n] <= grant_pointer[n] + 6'(pick[n]);
      end
      ready_relay <= granted;
      west_grant <= granted[3:0];
      east_grant <= granted[7:4];
    end
  end

  always_ff @(posedge clk) begin
    granted_index <= pick_index;
    select_index <= granted_index;
  end

  // mwr_ready above each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mwr_ready <= 8'd0;
    end else begin
      mwr_ready <= ready_relay;
    end
  end

  // strip stage, one register for each half of the lane row. The grant reaches it
  // one cycle after the grant register, while the lane still holds the beat.
  always_comb begin
    west_select = '0;
    east_select = '0;
    west_select_last = 1'b0;
    east_select_last = 1'b0;
    for (int n = 0; n < 4; n++) begin
      west_select = west_select | (capture_data[n] & {128{west_grant[n]}});
      east_select = east_select | (capture_data[n + 4] & {128{east_grant[n]}});
      west_select_last = west_select_last | (capture_last[n] & west_grant[n]);
      east_select_last = east_select_last | (capture_last[n + 4] & east_grant[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= west_grant != 4'd0;
      east_valid <= east_grant != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (west_grant != 4'd0) begin
      west_data <= west_select;
      west_last <= west_select_last;
    end
    if (east_grant != 4'd0) begin
      east_data <= east_select;
      east_last <= east_select_last;
    end
    west_lane <= select_index;
    east_lane <= select_index;
  end

  // buffer write stage
  assign write_lane = west_valid ? west_lane : east_lane;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      store_valid <= 1'b0;
      fill_pointer <= '0;
      burst_landed <= 8'd0;
    end else begin
      store_valid <= west_valid || east_valid;
      for (int n = 0; n < 8; n++) begin
        if (burst_claim[n]) begin
          burst_landed[n] <= 1'b0;
        end else if (store_valid && store_last && store_lane == 3'(n)) begin
          burst_landed[n] <= 1'b1;
        end
        if ((west_valid || east_valid) && write_lane == 3'(n)) begin
          fill_pointer[n] <= fill_pointer[n] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    store_lane <= write_lane;
    store_last <= west_valid ? west_last : east_last;
    buffer_write_address <= {write_lane[1:0], fill_pointer[write_lane]};
    if (west_valid || east_valid) begin
      buffer_write_data <= west_valid ? west_data : east_data;
    end
  end

  assign buffer_write_enable[0] = store_valid && !store_lane[2];
  assign buffer_write_enable[1] = store_valid && store_lane[2];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      region_empty[n] = region_used[n] == 6'd0 && !slot_valid[n] && !burst_landed[n];
    end
  end

endmodule
