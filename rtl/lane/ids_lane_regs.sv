module ids_lane_regs (
  input  logic          clk,
  input  logic          rst_n,

  // csr bus, inputs already registered at the lane edge
  input  logic          csr_valid,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_rvalid,
  output logic [31:0]   csr_rdata,

  // status sources
  input  logic          field_start,
  input  logic          busy,
  input  logic          tile,
  input  logic          last_failed,
  input  logic [7:0]    fields_completed,
  input  logic [7:0]    fields_failed,
  input  logic [7:0]    field_sequence,
  input  logic          field_parity,
  input  logic          search_len_valid,
  input  logic [11:0]   search_len,

  // control and working set
  output logic          enable,
  output logic          commit_taken,
  output logic [10:0]   in_width,
  output logic [9:0]    in_lines,
  output logic [9:0]    out_width,
  output logic [9:0]    out_lines,
  output logic [15:0]   h_step,
  output logic [15:0]   v_step,
  output logic [15:0]   ring_base,
  output logic [27:0]   tile_base0,
  output logic [27:0]   tile_base1,
  output logic [11:0]   tile_stride,
  output logic [12:0]   poor_sad,
  output logic [1023:0] hcoef,
  output logic [511:0]  vcoef
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SEARCH_MAX = 8'h02;
  localparam logic [7:0] ADDR_IN_WIDTH = 8'h03;
  localparam logic [7:0] ADDR_IN_LINES = 8'h04;
  localparam logic [7:0] ADDR_OUT_WIDTH = 8'h05;
  localparam logic [7:0] ADDR_OUT_LINES = 8'h06;
  localparam logic [7:0] ADDR_H_STEP = 8'h07;
  localparam logic [7:0] ADDR_V_STEP = 8'h08;
  localparam logic [7:0] ADDR_RING_BASE = 8'h09;
  localparam logic [7:0] ADDR_TILE_BASE0 = 8'h0A;
  localparam logic [7:0] ADDR_TILE_BASE1 = 8'h0B;
  localparam logic [7:0] ADDR_TILE_STRIDE = 8'h0C;
  localparam logic [7:0] ADDR_POOR_SAD = 8'h0D;
  localparam logic [7:0] ADDR_FIELD_INFO = 8'h0E;

  localparam logic [31:0] HCOEF_RESET_EVEN = 32'h4000_0000;
  localparam logic [31:0] VCOEF_RESET = 32'h0000_4000;

  logic          write_access;
  logic          commit_pending;

  // shadow set
  logic [10:0]   shadow_in_width;
  logic [9:0]    shadow_in_lines;
  logic [9:0]    shadow_out_width;
  logic [9:0]    shadow_out_lines;
  logic [15:0]   shadow_h_step;
  logic [15:0]   shadow_v_step;
  logic [15:0]   shadow_ring_base;
  logic [27:0]   shadow_tile_base0;
  logic [27:0]   shadow_tile_base1;
  logic [11:0]   shadow_tile_stride;
  logic [12:0]   shadow_poor_sad;
  logic [1023:0] shadow_hcoef;
  logic [511:0]  shadow_vcoef;

  logic [11:0]   search_max;
  logic [31:0]   register_value;
  logic [31:0]   coefficient_value;
  logic          read_valid;
  logic          read_write;
  logic          read_coefficient;
  logic [31:0]   read_register;
  logic [31:0]   read_coefficient_word;

  assign write_access = csr_valid && csr_write;

  // control register and commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      commit_pending <= 1'b0;
      commit_taken <= 1'b0;
    end else begin
      commit_taken <= field_start && commit_pending;
      if (write_access && (csr_addr == ADDR_CTRL)) begin
        enable <= csr_wdata[0];
      end
      if (write_access && (csr_addr == ADDR_CTRL) && csr_wdata[1]) begin
        commit_pending <= 1'b1;
      end else if (field_start) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // shadow copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_in_width <= 11'd1920;
      shadow_in_lines <= 10'd540;
      shadow_out_width <= 10'd960;
      shadow_out_lines <= 10'd540;
      shadow_h_step <= 16'h2000;
      shadow_v_step <= 16'h2000;
      shadow_ring_base <= '0;
      shadow_tile_base0 <= '0;
      shadow_tile_base1 <= '0;
      shadow_tile_stride <= 12'd160;
      shadow_poor_sad <= 13'd1024;
      for (int p = 0; p < 16; p++) begin
        shadow_hcoef[64 * p +: 32] <= HCOEF_RESET_EVEN;
        shadow_hcoef[64 * p + 32 +: 32] <= '0;
        shadow_vcoef[32 * p +: 32] <= VCOEF_RESET;
      end
    end else if (write_access) begin
      case (csr_addr)
        ADDR_IN_WIDTH: shadow_in_width <= csr_wdata[10:0];
        ADDR_IN_LINES: shadow_in_lines <= csr_wdata[9:0];
        ADDR_OUT_WIDTH: shadow_out_width <= csr_wdata[9:0];
        ADDR_OUT_LINES: shadow_out_lines <= csr_wdata[9:0];
        ADDR_H_STEP: shadow_h_step <= csr_wdata[15:0];
        ADDR_V_STEP: shadow_v_step <= csr_wdata[15:0];
        ADDR_RING_BASE: shadow_ring_base <= csr_wdata[15:0];
        ADDR_TILE_BASE0: shadow_tile_base0 <= csr_wdata[27:0];
        ADDR_TILE_BASE1: shadow_tile_base1 <= csr_wdata[27:0];
        ADDR_TILE_STRIDE: shadow_tile_stride <= csr_wdata[11:0];
        ADDR_POOR_SAD: shadow_poor_sad <= csr_wdata[12:0];
        default: begin
        end
      endcase

      // coefficient words by a constant select, since a register-indexed part-select
      // on the left was translated wrongly on the way to the mutant simulation
      for (int word = 0; word < 32; word++) begin
        if (csr_addr == 8'(32 + word)) begin
          shadow_hcoef[32 * word +: 32] <= csr_wdata;
        end
      end
      for (int word = 0; word < 16; word++) begin
        if (csr_addr == 8'(64 + word)) begin
          shadow_vcoef[32 * word +: 32] <= csr_wdata;
        end
      end
    end
  end

  // working set, copied as one at the field start after a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_width <= 11'd1920;
      in_lines <= 10'd540;
      out_width <= 10'd960;
      out_lines <= 10'd540;
      h_step <= 16'h2000;
      v_step <= 16'h2000;
      ring_base <= '0;
      tile_base0 <= '0;
      tile_base1 <= '0;
      tile_stride <= 12'd160;
      poor_sad <= 13'd1024;
      for (int p = 0; p < 16; p++) begin
        hcoef[64 * p +: 32] <= HCOEF_RESET_EVEN;
        hcoef[64 * p + 32 +: 32] <= '0;
        vcoef[32 * p +: 32] <= VCOEF_RESET;
      end
    end else if (field_start && commit_pending) begin
      in_width <= shadow_in_width;
      in_lines <= shadow_in_lines;
      out_width <= shadow_out_width;
      out_lines <= shadow_out_lines;
      h_step <= shadow_h_step;
      v_step <= shadow_v_step;
      ring_base <= shadow_ring_base;
      tile_base0 <= shadow_tile_base0;
      tile_base1 <= shadow_tile_base1;
      tile_stride <= shadow_tile_stride;
      poor_sad <= shadow_poor_sad;
      hcoef <= shadow_hcoef;
      vcoef <= shadow_vcoef;
    end
  end

  // longest block search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_max <= '0;
    end else if (write_access && (csr_addr == ADDR_SEARCH_MAX)) begin
      search_max <= search_len_valid ? search_len : 12'd0;
    end else if (search_len_valid && (search_len > search_max)) begin
      search_max <= search_len;
    end
  end

  // read data in two steps, registers and coefficients apart
  always_comb begin
    register_value = '0;
    case (csr_addr)
      ADDR_CTRL: register_value = {31'd0, enable};
      ADDR_STATUS: register_value = {8'd0, fields_failed, fields_completed, 4'd0, busy, tile, last_failed, commit_pending};
      ADDR_SEARCH_MAX: register_value = {20'd0, search_max};
      ADDR_IN_WIDTH: register_value = {21'd0, shadow_in_width};
      ADDR_IN_LINES: register_value = {22'd0, shadow_in_lines};
      ADDR_OUT_WIDTH: register_value = {22'd0, shadow_out_width};
      ADDR_OUT_LINES: register_value = {22'd0, shadow_out_lines};
      ADDR_H_STEP: register_value = {16'd0, shadow_h_step};
      ADDR_V_STEP: register_value = {16'd0, shadow_v_step};
      ADDR_RING_BASE: register_value = {16'd0, shadow_ring_base};
      ADDR_TILE_BASE0: register_value = {4'd0, shadow_tile_base0};
      ADDR_TILE_BASE1: register_value = {4'd0, shadow_tile_base1};
      ADDR_TILE_STRIDE: register_value = {20'd0, shadow_tile_stride};
      ADDR_POOR_SAD: register_value = {19'd0, shadow_poor_sad};
      ADDR_FIELD_INFO: register_value = {23'd0, field_parity, field_sequence};
      default: register_value = '0;
    endcase
  end

  always_comb begin
    coefficient_value = '0;
    if (csr_addr[7:5] == 3'b001) begin
      coefficient_value = shadow_hcoef[32 * csr_addr[4:0] +: 32];
    end else if (csr_addr[7:4] == 4'b0100) begin
      coefficient_value = shadow_vcoef[32 * csr_addr[3:0] +: 32];
    end
  end

  // read data registers belong to the handshake and have no reset
  always_ff @(posedge clk) begin
    if (csr_valid) begin
      read_write <= csr_write;
      read_coefficient <= (csr_addr[7:5] == 3'b001) || (csr_addr[7:4] == 4'b0100);
      read_register <= register_value;
      read_coefficient_word <= coefficient_value;
    end
    if (read_valid) begin
      csr_rdata <= read_write ? 32'd0 : (read_coefficient ? read_coefficient_word : read_register);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      read_valid <= csr_valid;
      csr_rvalid <= read_valid;
    end
  end

endmodule
