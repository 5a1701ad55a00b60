module ids_top_apb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_down,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic [7:0]  field_event,
  input  logic [7:0]  error_event,
  output logic [7:0]  lane_enable,
  output logic [6:0]  axi_attr,
  output logic        config_toggle,
  output logic        bridge_request,
  output logic [2:0]  bridge_lane,
  output logic [7:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] VERSION = 32'h1D50_0100;

  logic        access;
  logic        lane_space;
  logic [10:0] lane_offset;
  logic [13:0] word;
  logic        global_defined;
  logic        global_access;
  logic        lane_access;
  logic [31:0] global_rdata;
  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic        announce;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        write_lane_enable;
  logic        write_axi_attr;
  logic        write_irq_status;
  logic        write_irq_enable;

  // decode
  assign access = apb_psel && apb_penable && !apb_pready;
  assign word = apb_paddr[15:2];
  assign lane_space = apb_paddr[15:12] == 4'h1 || apb_paddr[15:12] == 4'h2;
  assign lane_offset = apb_paddr[12:2] - 11'h400;
  assign global_defined = word <= 14'd4;
  assign global_access = access && !lane_space;
  assign lane_access = access && lane_space;

  always_comb begin
    case (word[2:0])
      3'd0: global_rdata = VERSION;
      3'd1: global_rdata = {24'd0, lane_enable};
      3'd2: global_rdata = {25'd0, axi_attr};
      3'd3: global_rdata = {16'd0, irq_status};
      3'd4: global_rdata = {16'd0, irq_enable};
      default: global_rdata = 32'd0;
    endcase
  end

  // global registers
  assign write_lane_enable = global_access && apb_pwrite && word == 14'd1;
  assign write_axi_attr = global_access && apb_pwrite && word == 14'd2;
  assign write_irq_status = global_access && apb_pwrite && word == 14'd3;
  assign write_irq_enable = global_access && apb_pwrite && word == 14'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'd0;
      axi_attr <= 7'h03;
      irq_status <= 16'd0;
      irq_enable <= 16'd0;
      apb_irq <= 1'b0;
    end else begin
      if (write_lane_enable) begin
        lane_enable <= apb_pwdata[7:0];
      end
      if (write_axi_attr) begin
        axi_attr <= apb_pwdata[6:0];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[15:0];
      end
      if (write_irq_status) begin
        irq_status <= (irq_status & ~apb_pwdata[15:0]) | {error_event, field_event};
      end else begin
        irq_status <= irq_status | {error_event, field_event};
      end
      apb_irq <= (irq_status & irq_enable) != 16'd0;
    end
  end

  // the clk_core copy of the configuration is taken when this toggle moves,
  // and once after reset, while the values stand still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
      announce <= 1'b1;
    end else begin
      announce <= 1'b0;
      if (announce || write_lane_enable || write_axi_attr) begin
        config_toggle <= !config_toggle;
      end
    end
  end

  // csr bridge, pclk side
  ids_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (bridge_acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || core_down) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_down) begin
      bridge_request <= 1'b0;
    end else if (bridge_request && acknowledge_seen) begin
      bridge_request <= 1'b0;
    end else if (lane_access && !bridge_request && !acknowledge_seen) begin
      bridge_request <= 1'b1;
    end
  end

  // held for the crossing, so never reset
  always_ff @(posedge clk) begin
    if (lane_access && !bridge_request && !acknowledge_seen) begin
      bridge_lane <= lane_offset[10:8];
      bridge_address <= lane_offset[7:0];
      bridge_write <= apb_pwrite;
      bridge_wdata <= apb_pwdata;
    end
  end

  // responses, one wait state or more
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    if (global_access) begin
      respond = 1'b1;
      respond_error = !global_defined;
      respond_data = global_defined && !apb_pwrite ? global_rdata : 32'd0;
    end else if (lane_access && core_down) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (lane_access && bridge_request && acknowledge_seen) begin
      respond = 1'b1;
      respond_data = apb_pwrite ? 32'd0 : bridge_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond_error;
    end
  end

  always_ff @(posedge clk) begin
    apb_prdata <= respond_data;
  end

endmodule
