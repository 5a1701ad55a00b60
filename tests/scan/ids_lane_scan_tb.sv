`timescale 1ns/1ps

module ids_lane_scan_tb;

  // shift at 100 MHz on the clk_core pin; the lane's vin mux selects it while scan_mode is 1
  logic         clk_core = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         mreq_valid;
  logic         mreq_write;
  logic [35:0]  mreq_addr;
  logic [3:0]   mreq_beats;
  logic [1:0]   mreq_strb;
  logic         mret_pull;
  logic         mwr_valid;
  logic [127:0] mwr_data;
  logic         mwr_last;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;

  always #5 clk_core = !clk_core;

  ids_lane dut (
    .clk_core    (clk_core),
    .vin_clk     (1'b0),
    .rst_core_n  (1'b1),
    .rst_vin_n   (1'b1),
    .vin_data    (20'd0),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (1'b0),
    .mreq_write  (mreq_write),
    .mreq_addr   (mreq_addr),
    .mreq_beats  (mreq_beats),
    .mreq_strb   (mreq_strb),
    .mret_pull   (mret_pull),
    .mret_valid  (1'b0),
    .mret_data   (128'd0),
    .mwr_valid   (mwr_valid),
    .mwr_ready   (1'b0),
    .mwr_data    (mwr_data),
    .mwr_last    (mwr_last),
    .mdone_valid (1'b0),
    .mflush      (1'b0),
    .csr_valid   (1'b0),
    .csr_write   (1'b0),
    .csr_addr    (8'd0),
    .csr_wdata   (32'd0),
    .csr_rvalid  (csr_rvalid),
    .csr_rdata   (csr_rdata),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(.PORTS(8)) u_flush (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
