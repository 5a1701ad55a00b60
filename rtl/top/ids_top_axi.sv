module ids_top_axi (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_down,
  input  logic              read_head_valid,
  input  logic [49:0]       read_head,
  output logic              read_pop,
  input  logic              write_head_valid,
  input  logic [51:0]       write_head,
  output logic              write_pop,
  output logic [3:0]        return_write_enable,
  output logic [6:0]        return_write_address,
  output logic [127:0]      return_write_data,
  output logic [7:0][6:0]   return_fill_gray,
  output logic [1:0]        write_read_enable,
  output logic [6:0]        write_read_address,
  input  logic [1:0][127:0] write_read_data,
  output logic [7:0][5:0]   write_drain_gray,
  output logic [7:0][3:0]   done_gray,
  output logic [7:0]        error_event,
  output logic [2:0]        axi_awid,
  output logic [39:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic [3:0]        axi_awcache,
  output logic [2:0]        axi_awprot,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [127:0]      axi_wdata,
  output logic [15:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [2:0]        axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_bvalid,
  output logic              axi_bready,
  output logic [2:0]        axi_arid,
  output logic [39:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic [3:0]        axi_arcache,
  output logic [2:0]        axi_arprot,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  input  logic [2:0]        axi_rid,
  input  logic [127:0]      axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_rvalid,
  output logic              axi_rready
);

  logic              link_clear;
  logic              accept_ready;
  logic              issue_allowed;
  logic [7:0][7:0]   read_owed;
  logic [7:0][7:0]   read_stale;
  logic [7:0][5:0]   write_owed;
  logic [7:0][5:0]   write_stale;
  logic              read_stale_any;
  logic              write_stale_any;
  logic              ar_stale;
  logic              aw_stale;
  logic              ar_handshake;
  logic              ar_counted;
  logic [2:0]        ar_counted_id;
  logic [7:0]        ar_counted_beats;
  logic              ar_counted_stale;
  logic              aw_counted;
  logic [2:0]        aw_counted_id;
  logic              aw_counted_stale;
  logic              aw_handshake;
  logic [6:0]        read_head_attr;
  logic [2:0]        read_head_lane;
  logic [3:0]        read_head_beats;
  logic [35:0]       read_head_addr;
  logic [1:0]        write_head_strb;
  logic [6:0]        write_head_attr;
  logic [2:0]        write_head_lane;
  logic [3:0]        write_head_beats;
  logic [35:0]       write_head_addr;
  logic              r_valid;
  logic [2:0]        r_id;
  logic [127:0]      r_data;
  logic              r_error;
  logic              r_drop;
  logic              b_valid;
  logic [2:0]        b_id;
  logic              b_error;
  logic              b_drop;
  logic [7:0][6:0]   return_fill;
  logic [7:0][5:0]   write_drain;
  logic [7:0][3:0]   done_count;
  logic [7:0][7:0]   read_added;
  logic [7:0]        read_taken;
  logic [7:0][7:0]   read_next;
  logic [7:0]        write_added;
  logic [7:0]        write_taken;
  logic [7:0][5:0]   write_next;
  logic [7:0][6:0]   fill_next;
  logic [7:0][3:0]   done_next;
  logic [7:0][5:0]   drain_next;
  logic              w_active;
  logic [2:0]        w_lane;
  logic [4:0]        w_read_left;
  logic [1:0]        w_strb;
  logic              w_cut;
  logic              w_cut_next;
  logic              w_issue;
  logic              w_read;
  logic              w_pending;
  logic              w_pending_fake;
  logic              w_pending_last;
  logic              w_pending_bank;
  logic [127:0]      w_entry_data [4];
  logic [3:0]        w_entry_last;
  logic [2:0]        w_count;
  logic [1:0]        w_head;
  logic [1:0]        w_tail;
  logic              w_pop;
  logic              w_push;
  logic              w_sent;

  // queues and the return and write regions clear with either reset
  assign link_clear = core_down;

  assign {read_head_attr, read_head_lane, read_head_beats, read_head_addr} = read_head;
  assign {write_head_strb, write_head_attr, write_head_lane, write_head_beats, write_head_addr} = write_head;

  // new requests wait until every response owed from before a clk_core reset is in
  assign read_stale_any = read_stale != '0;
  assign write_stale_any = write_stale != '0;
  assign issue_allowed = !core_down && !read_stale_any && !write_stale_any && !ar_stale && !aw_stale
                         && !(ar_counted && ar_counted_stale) && !(aw_counted && aw_counted_stale);

  // read address
  assign read_pop = read_head_valid && issue_allowed && !axi_arvalid;
  assign ar_handshake = axi_arvalid && axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ar_stale <= 1'b0;
    end else begin
      if (read_pop) begin
        axi_arvalid <= 1'b1;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (read_pop || ar_handshake) begin
        ar_stale <= 1'b0;
      end else if (core_down && axi_arvalid) begin
        ar_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pop) begin
      axi_arid <= read_head_lane;
      axi_araddr <= {read_head_addr, 4'd0};
      axi_arlen <= {4'd0, read_head_beats};
      axi_arcache <= read_head_attr[3:0];
      axi_arprot <= read_head_attr[6:4];
    end
  end

  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // write address; the burst's beats go out from the write buffer alongside
  assign write_pop = write_head_valid && issue_allowed && !axi_awvalid && !w_active
                     && write_owed[write_head_lane] < 6'd62;
  assign aw_handshake = axi_awvalid && axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_stale <= 1'b0;
    end else begin
      if (write_pop) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (write_pop || aw_handshake) begin
        aw_stale <= 1'b0;
      end else if (core_down && axi_awvalid) begin
        aw_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      axi_awid <= write_head_lane;
      axi_awaddr <= {write_head_addr, 4'd0};
      axi_awlen <= {4'd0, write_head_beats};
      axi_awcache <= write_head_attr[3:0];
      axi_awprot <= write_head_attr[6:4];
    end
  end

  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;

  // responses are always taken: the lanes reserve their return space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_ready <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      accept_ready <= 1'b1;
      r_valid <= axi_rvalid && accept_ready;
      b_valid <= axi_bvalid && accept_ready;
    end
  end

  assign axi_rready = accept_ready;
  assign axi_bready = accept_ready;

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_error <= axi_rresp[1];
    b_id <= axi_bid;
    b_error <= axi_bresp[1];
  end

  assign r_drop = core_down || read_stale[r_id] != 8'd0;
  assign b_drop = core_down || write_stale[b_id] != 6'd0;

  // address handshakes are counted one cycle later, to keep the ready inputs
  // short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_counted <= 1'b0;
      aw_counted <= 1'b0;
    end else begin
      ar_counted <= ar_handshake;
      aw_counted <= aw_handshake;
    end
  end

  always_ff @(posedge clk) begin
    ar_counted_id <= axi_arid;
    ar_counted_beats <= axi_arlen + 8'd1;
    ar_counted_stale <= ar_stale || core_down;
    aw_counted_id <= axi_awid;
    aw_counted_stale <= aw_stale || core_down;
  end

  // responses owed to each ID. While clk_core is in reset every owed response
  // is marked stale, and stale responses are dropped, also after the release.
  always_comb begin
    for (int id = 0; id < 8; id++) begin
      read_added[id] = (ar_counted && ar_counted_id == 3'(id)) ? ar_counted_beats : 8'd0;
      read_taken[id] = r_valid && r_id == 3'(id);
      read_next[id] = read_owed[id] + read_added[id] - 8'(read_taken[id]);
      write_added[id] = aw_counted && aw_counted_id == 3'(id);
      write_taken[id] = b_valid && b_id == 3'(id);
      write_next[id] = write_owed[id] + 6'(write_added[id]) - 6'(write_taken[id]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owed <= '0;
      read_stale <= '0;
      write_owed <= '0;
      write_stale <= '0;
    end else begin
      read_owed <= read_next;
      write_owed <= write_next;
      for (int id = 0; id < 8; id++) begin
        if (core_down) begin
          read_stale[id] <= read_next[id];
          write_stale[id] <= write_next[id];
        end else begin
          read_stale[id] <= read_stale[id] + (ar_counted_stale ? read_added[id] : 8'd0)
                            - 8'(read_taken[id] && read_stale[id] != 8'd0);
          write_stale[id] <= write_stale[id] + 6'(aw_counted_stale && write_added[id])
                             - 6'(write_taken[id] && write_stale[id] != 6'd0);
        end
      end
    end
  end

  // read data into the lane's return region
  always_comb begin
    for (int id = 0; id < 8; id++) begin
      fill_next[id] = return_fill[id] + 7'(r_valid && !r_drop && r_id == 3'(id));
      done_next[id] = done_count[id] + 4'(b_valid && !b_drop && b_id == 3'(id));
      drain_next[id] = write_drain[id] + 6'(w_read && w_lane == 3'(id));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      return_write_enable[b] = r_valid && !r_drop && r_id[2:1] == 2'(b);
    end
  end

  assign return_write_address = {r_id[0], return_fill[r_id][5:0]};
  assign return_write_data = r_data;

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      return_fill <= '0;
      return_fill_gray <= '0;
    end else begin
      for (int id = 0; id < 8; id++) begin
        return_fill[id] <= fill_next[id];
        return_fill_gray[id] <= fill_next[id] ^ (fill_next[id] >> 1);
      end
    end
  end

  // write responses, counted back to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      done_count <= '0;
      done_gray <= '0;
    end else begin
      for (int id = 0; id < 8; id++) begin
        done_count[id] <= done_next[id];
        done_gray[id] <= done_next[id] ^ (done_next[id] >> 1);
      end
    end
  end

  always_comb begin
    for (int id = 0; id < 8; id++) begin
      error_event[id] = (r_valid && r_error && r_id == 3'(id)) || (b_valid && b_error && b_id == 3'(id));
    end
  end

  // a burst cut by a clk_core reset ends with beats of no strobes
  assign w_cut_next = (core_down && w_active) || (w_cut && !write_pop);

  // write beats: read ahead from the write buffer into a four-beat queue
  assign w_issue = w_active && w_read_left != 5'd0 && ({1'b0, w_count} + 4'(w_pending)) < 4'd4;
  assign w_read = w_issue && !w_cut && !core_down;
  assign w_push = w_pending;
  assign w_pop = w_count != 3'd0 && (!axi_wvalid || axi_wready);
  assign w_sent = axi_wvalid && axi_wready;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_read_enable[b] = w_read && w_lane[2] == 1'(b);
    end
  end

  assign write_read_address = {w_lane[1:0], write_drain[w_lane][4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_read_left <= 5'd0;
      w_cut <= 1'b0;
      w_pending <= 1'b0;
      w_count <= 3'd0;
      w_head <= 2'd0;
      w_tail <= 2'd0;
    end else begin
      if (write_pop) begin
        w_active <= 1'b1;
        w_read_left <= {1'b0, write_head_beats} + 5'd1;
      end else begin
        if (w_sent && axi_wlast) begin
          w_active <= 1'b0;
        end
        if (w_issue) begin
          w_read_left <= w_read_left - 5'd1;
        end
      end
      w_cut <= w_cut_next;
      w_pending <= w_issue;
      w_count <= w_count + 3'(w_push) - 3'(w_pop);
      w_tail <= w_tail + 2'(w_push);
      w_head <= w_head + 2'(w_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      w_lane <= write_head_lane;
      w_strb <= write_head_strb;
    end
    if (w_issue) begin
      w_pending_fake <= !w_read;
      w_pending_last <= w_read_left == 5'd1;
      w_pending_bank <= w_lane[2];
    end
    if (w_push) begin
      w_entry_data[w_tail] <= w_pending_fake ? 128'd0 : write_read_data[w_pending_bank];
      w_entry_last[w_tail] <= w_pending_last;
    end
  end

  // W channel output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (w_pop) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= w_entry_last[w_head];
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      axi_wdata <= w_entry_data[w_head];
    end
  end

  // a beat takes its strobe when it is shown and keeps it until accepted, so only beats
  // shown after a cut carry none; the port is driven from this register alone, which keeps
  // the last beat's strobe while axi_wvalid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wstrb <= 16'd0;
    end else if (w_pop) begin
      axi_wstrb <= w_cut_next ? 16'd0 : {{8{w_strb[1]}}, {8{w_strb[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_clear) begin
      write_drain <= '0;
      write_drain_gray <= '0;
    end else begin
      for (int id = 0; id < 8; id++) begin
        write_drain[id] <= drain_next[id];
        write_drain_gray[id] <= drain_next[id] ^ (drain_next[id] >> 1);
      end
    end
  end

endmodule
