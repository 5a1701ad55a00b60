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
  logic [7:0]       slot_valid;
  logic [7:0]       slot_write;
  logic [7:0][35:0] slot_addr;
  logic [7:0][3:0]  slot_beats;
  logic [7:0][1:0]  slot_strb;
  logic [7:0][1:0]  hold_off;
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

  // request slots above each lane
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      slot_load[n] = mreq_valid[n] && !slot_valid[n] && hold_off[n] == 2'd0 && lane_enable[n] && !mflush[n];
    end
  end

  // a lane sees mreq_ready through its input register, so it still shows the
  // accepted request in the cycle after mreq_ready. The slot stays closed for
  // that cycle and the one of mreq_ready itself.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_valid <= 8'd0;
      hold_off <= '0;
      mreq_ready <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        mreq_ready[n] <= accepted[n];
        if (accepted[n]) begin
          slot_valid[n] <= 1'b0;
          hold_off[n] <= 2'd2;
        end else if (hold_off[n] != 2'd0) begin
          hold_off[n] <= hold_off[n] - 2'd1;
        end else if (slot_load[n]) begin
          slot_valid[n] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (slot_load[n]) begin
        slot_write[n] <= mreq_write[n];
        slot_addr[n] <= mreq_addr[n];
        slot_beats[n] <= mreq_beats[n];
        slot_strb[n] <= mreq_strb[n];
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
      eligible[n] = slot_valid[n] && !accepted[n] && lane_enable[n] && !mflush[n]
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
    end else begin
      accepted <= pick;
      accepted_write <= (pick & slot_write) != 8'd0;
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

  // flush while the clk_fab side is in reset and until the lane is drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mflush <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (fab_down) begin
          mflush[n] <= 1'b1;
        end else if (lane_idle[n] && !slot_valid[n] && !accepted[n]) begin
          mflush[n] <= 1'b0;
        end
      end
    end
  end

endmodule
