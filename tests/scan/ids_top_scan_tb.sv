`timescale 1ns/1ps

module ids_top_scan_tb;

  // shift at 100 MHz on scan_clk, which the clock muxes pass to every domain while scan_mode is 1
  logic          scan_clk = 1'b0;
  logic [71:0]   scan_in;
  logic [71:0]   scan_out;

  logic [2:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_bready;
  logic [2:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arcache;
  logic [2:0]    axi_arprot;
  logic          axi_arvalid;
  logic          axi_rready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          apb_irq;

  always #5 scan_clk = !scan_clk;

  ids_top dut (
    .clk_core    (1'b0),
    .clk_fab     (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .vin0_clk    (1'b0),
    .vin1_clk    (1'b0),
    .vin2_clk    (1'b0),
    .vin3_clk    (1'b0),
    .vin4_clk    (1'b0),
    .vin5_clk    (1'b0),
    .vin6_clk    (1'b0),
    .vin7_clk    (1'b0),
    .rst_core_n  (1'b1),
    .rst_fab_n   (1'b1),
    .rst_apb_n   (1'b1),
    .rst_vin0_n  (1'b1),
    .rst_vin1_n  (1'b1),
    .rst_vin2_n  (1'b1),
    .rst_vin3_n  (1'b1),
    .rst_vin4_n  (1'b1),
    .rst_vin5_n  (1'b1),
    .rst_vin6_n  (1'b1),
    .rst_vin7_n  (1'b1),
    .vin0_data   (20'd0),
    .vin1_data   (20'd0),
    .vin2_data   (20'd0),
    .vin3_data   (20'd0),
    .vin4_data   (20'd0),
    .vin5_data   (20'd0),
    .vin6_data   (20'd0),
    .vin7_data   (20'd0),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_bid     (3'd0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_rid     (3'd0),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(.PORTS(72)) u_flush (
    .clk      (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
