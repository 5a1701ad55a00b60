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
  logic [7:0]       answer_valid;
  logic [7:0][31:0] answer_data;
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

  // registers above each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= 8'd0;
      answer_valid <= 8'd0;
    end else begin
      csr_valid <= bus_valid;
      answer_valid <= csr_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (bus_valid[n]) begin
        csr_write[n] <= bus_write;
        csr_addr[n] <= bus_addr;
        csr_wdata[n] <= bus_wdata;
      end
      if (csr_rvalid[n]) begin
        answer_data[n] <= csr_rdata[n];
      end
    end
  end

  always_comb begin
    answer_merged = 32'd0;
    for (int n = 0; n < 8; n++) begin
      answer_merged = answer_merged | (answer_data[n] & {32{answer_valid[n]}});
    end
  end

  assign answer = answer_valid != 8'd0;
  assign field_counts_polled = answer_merged[23:8];

endmodule
