module ids_top_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fab_down,
  input  logic [7:0]       lane_enable,
  input  logic [6:0]       axi_attr,
  input  logic [7:0]       mreq_valid,
  input  logic [7:0]       mreq_write,
  input  logic [7:0][35:0] mreq_addr,
  input  logic [7:0][3:0]  mreq_beats,
  input  logic [7:0][1:0]  mreq_strb,
  output logic [7:0]       mreq_ready,
  output logic [7:0]       mflush,
  output logic [7:0]       flush,
  input  logic [7:0]       burst_landed,
  output logic [7:0]       burst_claim,
  input  logic [7:0]       lane_idle,
  input  logic [3:0]       read_used,
  output logic             read_push,
  output logic [49:0]      read_push_data,
  input  logic [3:0]       write_used,
  output logic             write_push,
  output logic [51:0]      write_push_data
);

  logic             clear;
  logic [7:0]       capture_valid;
  logic [7:0]       capture_write;
  logic [7:0][35:0] capture_addr;
  logic [7:0][3:0]  capture_beats;
  logic [7:0][1:0]  capture_strb;
  logic [7:0]       relay_valid;
  logic [7:0]       relay_write;
  logic [7:0][35:0] relay_addr;
  logic [7:0][3:0]  relay_beats;
  logic [7:0][1:0]  relay_strb;
  logic [7:0]       ready_relay;
  logic [7:0]       flush_relay;
  logic [7:0]       slot_valid;
  logic [7:0]       slot_write;
  logic [7:0][35:0] slot_addr;
  logic [7:0][3:0]  slot_beats;
  logic [7:0][1:0]  slot_strb;
  logic [7:0][2:0]  hold_off;
  logic [7:0]       slot_load;
  logic [7:0]       eligible;
  logic [7:0]       pick;
  logic [2:0]       pick_index;
  logic [7:0]       accepted;
  logic [2:0]       accepted_index;
  logic             accepted_write;
  logic             read_room;
  logic             write_room;
  logic [2:0]       entry_lane;
  logic [35:0]      entry_addr;
  logic [3:0]       entry_beats;
  logic [1:0]       entry_strb;

  assign clear = fab_down;

  // request capture above each lane, then one relay register on the way to the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 8'd0;
      relay_valid <= 8'd0;
    end else begin
      capture_valid <= mreq_valid & ~mflush;
      relay_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_write <= mreq_write;
    capture_addr <= mreq_addr;
    capture_beats <= mreq_beats;
    capture_strb <= mreq_strb;
    relay_write <= capture_write;
    relay_addr <= capture_addr;
    relay_beats <= capture_beats;
    relay_strb <= capture_strb;
  end

  // request slots
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      slot_load[n] = relay_valid[n] && !slot_valid[n] && hold_off[n] == 3'd0 && lane_enable[n] && !flush[n];
    end
  end

  // the slot stays closed for five cycles after an accept. mreq_ready reaches the
  // lane two cycles after the accept, the lane shows the accepted request until the
  // cycle after that, and the capture and relay registers add two more.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= 8'd0;
      hold_off <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (accepted[n]) begin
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

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (slot_load[n]) begin
        slot_write[n] <= relay_write[n];
        slot_addr[n] <= relay_addr[n];
        slot_beats[n] <= relay_beats[n];
        slot_strb[n] <= relay_strb[n];
      end
    end
  end

  // a queue takes an entry only if it held at most five in the cycle before,
  // which covers the entries accepted meanwhile and keeps the count out of
  // the arbitration path.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_room <= 1'b0;
      write_room <= 1'b0;
    end else begin
      read_room <= read_used <= 4'd5;
      write_room <= write_used <= 4'd5;
    end
  end

  // arbitration
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      eligible[n] = slot_valid[n] && !accepted[n] && lane_enable[n] && !flush[n]
                    && (slot_write[n] ? burst_landed[n] && write_room : read_room);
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

  assign burst_claim = pick & slot_write;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accepted <= 8'd0;
      accepted_write <= 1'b0;
      ready_relay <= 8'd0;
    end else begin
      accepted <= pick;
      accepted_write <= (pick & slot_write) != 8'd0;
      ready_relay <= accepted;
    end
  end

  // mreq_ready above each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_ready <= 8'd0;
    end else begin
      mreq_ready <= ready_relay;
    end
  end

  always_ff @(posedge clk) begin
    accepted_index <= pick_index;
  end

  // queue entries
  assign entry_lane = accepted_index;
  assign entry_addr = slot_addr[accepted_index];
  assign entry_beats = slot_beats[accepted_index];
  assign entry_strb = slot_strb[accepted_index];

  assign read_push = accepted != 8'd0 && !accepted_write;
  assign write_push = accepted != 8'd0 && accepted_write;
  assign read_push_data = {axi_attr, entry_lane, entry_beats, entry_addr};
  assign write_push_data = {entry_strb, axi_attr, entry_lane, entry_beats, entry_addr};

  // flush while the clk_fab side is in reset and until the lane is drained. The
  // flush state stays in the middle of the strip and reaches the lane through a
  // relay register and the mflush register above the lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 8'd0;
      flush_relay <= 8'd0;
      mflush <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (fab_down) begin
          flush[n] <= 1'b1;
        end else if (lane_idle[n] && !slot_valid[n] && !accepted[n]) begin
          flush[n] <= 1'b0;
        end
      end
      flush_relay <= flush;
      mflush <= flush_relay;
    end
  end

endmodule
