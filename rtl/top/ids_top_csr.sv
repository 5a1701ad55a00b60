module ids_top_csr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            apb_down,
  input  logic            bridge_request,
  input  logic [2:0]      bridge_lane,
  input  logic [7:0]      bridge_address,
  input  logic            bridge_write,
  input  logic [31:0]     bridge_wdata,
  output logic            bridge_acknowledge,
  output logic [31:0]     bridge_rdata,
  input  logic            config_toggle,
  input  logic [7:0]      config_lane_enable,
  input  logic [6:0]      config_axi_attr,
  output logic [7:0]      lane_enable,
  output logic [6:0]      axi_attr,
  output logic [7:0]      field_event,
  output logic [7:0]      csr_valid,
  output logic [7:0]      csr_write,
  output logic [7:0][7:0] csr_addr,
  output logic [7:0][31:0] csr_wdata,
  input  logic [7:0]      csr_rvalid,
  input  logic [7:0][31:0] csr_rdata
);

  localparam logic [7:0] STATUS_ADDRESS = 8'h01;

  logic             request_sync;
  logic             request_seen;
  logic             toggle_sync;
  logic             toggle_seen;
  logic             toggle_last;
  logic             config_loaded;
  logic             config_capture;
  logic             busy;
  logic             busy_bridge;
  logic             issue_bridge;
  logic             issue_poll;
  logic [2:0]       poll_lane;
  logic [7:0]       poll_timer;
  logic [7:0]       bus_valid;
  logic             bus_write;
  logic [7:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic [3:0]       west_valid;
  logic [3:0]       east_valid;
  logic             west_write;
  logic             east_write;
  logic [7:0]       west_addr;
  logic [7:0]       east_addr;
  logic [31:0]      west_wdata;
  logic [31:0]      east_wdata;
  logic [7:0]       answer_valid;
  logic [7:0][31:0] answer_data;
  logic [31:0]      west_answer_select;
  logic [31:0]      east_answer_select;
  logic             west_answer_valid;
  logic             east_answer_valid;
  logic [31:0]      west_answer;
  logic [31:0]      east_answer;
  logic             answer;
  logic [31:0]      answer_merged;
  logic [7:0][15:0] field_counts;
  logic [15:0]      field_counts_polled;

  // request from pclk; blocked while the pclk side is in reset
  ids_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || apb_down) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // configuration from pclk
  ids_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (clk),
    .d   (config_toggle),
    .q   (toggle_sync)
  );

  assign config_capture = !apb_down && (!config_loaded || toggle_seen != toggle_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_last <= 1'b0;
      config_loaded <= 1'b0;
      lane_enable <= 8'd0;
    end else if (!apb_down) begin
      toggle_seen <= toggle_sync;
      toggle_last <= toggle_seen;
      if (config_capture) begin
        config_loaded <= 1'b1;
        lane_enable <= config_lane_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_capture) begin
      axi_attr <= config_axi_attr;
    end
  end

  // bus master: bridge accesses first, and between them a slow poll of each
  // lane's STATUS, whose field counts raise the lane's interrupt bit.
  assign issue_bridge = request_seen && !bridge_acknowledge && !busy;
  assign issue_poll = !request_seen && !bridge_acknowledge && !busy && poll_timer == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_bridge <= 1'b0;
      bus_valid <= 8'd0;
      poll_lane <= 3'd0;
      poll_timer <= 8'hff;
      bridge_acknowledge <= 1'b0;
      field_counts <= '0;
      field_event <= 8'd0;
    end else begin
      bus_valid <= 8'd0;
      field_event <= 8'd0;
      if (poll_timer != 8'd0) begin
        poll_timer <= poll_timer - 8'd1;
      end
      if (issue_bridge) begin
        busy <= 1'b1;
        busy_bridge <= 1'b1;
        bus_valid[bridge_lane] <= 1'b1;
      end else if (issue_poll) begin
        busy <= 1'b1;
        busy_bridge <= 1'b0;
        bus_valid[poll_lane] <= 1'b1;
      end else if (busy && answer) begin
        busy <= 1'b0;
        if (busy_bridge) begin
          // an answer to a request that pclk has since reset is dropped
          bridge_acknowledge <= request_seen;
        end else begin
          poll_lane <= poll_lane + 3'd1;
          poll_timer <= 8'hff;
          field_counts[poll_lane] <= field_counts_polled;
          field_event[poll_lane] <= field_counts_polled != field_counts[poll_lane];
        end
      end
      if (!request_seen) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_bridge) begin
      bus_write <= bridge_write;
      bus_addr <= bridge_address;
      bus_wdata <= bridge_wdata;
    end else if (issue_poll) begin
      bus_write <= 1'b0;
      bus_addr <= STATUS_ADDRESS;
    end
  end

  // held for the crossing back to pclk
  always_ff @(posedge clk) begin
    if (busy && busy_bridge && answer) begin
      bridge_rdata <= answer_merged;
    end
  end

  // one register for each half of the lane row on the way out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 4'd0;
      east_valid <= 4'd0;
    end else begin
      west_valid <= bus_valid[3:0];
      east_valid <= bus_valid[7:4];
    end
  end

  always_ff @(posedge clk) begin
    west_write <= bus_write;
    west_addr <= bus_addr;
    west_wdata <= bus_wdata;
    east_write <= bus_write;
    east_addr <= bus_addr;
    east_wdata <= bus_wdata;
  end

  // registers above each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= 8'd0;
      answer_valid <= 8'd0;
    end else begin
      csr_valid <= {east_valid, west_valid};
      answer_valid <= csr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (west_valid[n]) begin
        csr_write[n] <= west_write;
        csr_addr[n] <= west_addr;
        csr_wdata[n] <= west_wdata;
      end
      if (east_valid[n]) begin
        csr_write[n + 4] <= east_write;
        csr_addr[n + 4] <= east_addr;
        csr_wdata[n + 4] <= east_wdata;
      end
    end
    answer_data <= csr_rdata;
  end

  // one register for each half of the lane row on the way back
  always_comb begin
    west_answer_select = 32'd0;
    east_answer_select = 32'd0;
    for (int n = 0; n < 4; n++) begin
      west_answer_select = west_answer_select | (answer_data[n] & {32{answer_valid[n]}});
      east_answer_select = east_answer_select | (answer_data[n + 4] & {32{answer_valid[n + 4]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_answer_valid <= 1'b0;
      east_answer_valid <= 1'b0;
    end else begin
      west_answer_valid <= answer_valid[3:0] != 4'd0;
      east_answer_valid <= answer_valid[7:4] != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    west_answer <= west_answer_select;
    east_answer <= east_answer_select;
  end

  assign answer = west_answer_valid || east_answer_valid;
  assign answer_merged = west_answer | east_answer;
  assign field_counts_polled = answer_merged[23:8];

endmodule
