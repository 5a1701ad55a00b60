`timescale 1ns/1ps

module ids_top_xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] vin_clk = '0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [7:0] rst_vin_n = '0;

  always #0.3367 clk_core = ~clk_core;
  always #0.5 clk_fab = ~clk_fab;
  always #5.0 pclk = ~pclk;
  always #6.734 vin_clk = ~vin_clk;

  wire [2:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_awvalid;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_bready;
  wire [2:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  wire         axi_arvalid;
  wire         axi_rready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire [71:0]  scan_out;

  // idle bus masters and slaves, video at blanking level
  ids_top dut (
    .clk_core(clk_core), .clk_fab(clk_fab), .pclk(pclk), .scan_clk(scan_clk),
    .vin0_clk(vin_clk[0]), .vin1_clk(vin_clk[1]), .vin2_clk(vin_clk[2]), .vin3_clk(vin_clk[3]),
    .vin4_clk(vin_clk[4]), .vin5_clk(vin_clk[5]), .vin6_clk(vin_clk[6]), .vin7_clk(vin_clk[7]),
    .rst_core_n(rst_core_n), .rst_fab_n(rst_fab_n), .rst_apb_n(rst_apb_n),
    .rst_vin0_n(rst_vin_n[0]), .rst_vin1_n(rst_vin_n[1]), .rst_vin2_n(rst_vin_n[2]), .rst_vin3_n(rst_vin_n[3]),
    .rst_vin4_n(rst_vin_n[4]), .rst_vin5_n(rst_vin_n[5]), .rst_vin6_n(rst_vin_n[6]), .rst_vin7_n(rst_vin_n[7]),
    .vin0_data(20'h10200), .vin1_data(20'h10200), .vin2_data(20'h10200), .vin3_data(20'h10200),
    .vin4_data(20'h10200), .vin5_data(20'h10200), .vin6_data(20'h10200), .vin7_data(20'h10200),
    .axi_awid(axi_awid), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst), .axi_awcache(axi_awcache), .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid), .axi_awready(1'b1),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_bid(3'd0), .axi_bresp(2'd0), .axi_bvalid(1'b0), .axi_bready(axi_bready),
    .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1),
    .axi_rid(3'd0), .axi_rdata(128'd0), .axi_rresp(2'd0), .axi_rlast(1'b0), .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(16'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(72'd0), .scan_out(scan_out)
  );

  // control outputs that must be known once every domain is out of reset
  wire [7:0] control = {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
                        apb_pready, apb_pslverr, apb_irq};

  // lane control outputs, seen at the lane ports of lane 0 and lane 7
  wire [7:0] lane_control = {dut.g_lane[0].u_lane.mreq_valid, dut.g_lane[0].u_lane.mret_pull, dut.g_lane[0].u_lane.mwr_valid,
                             dut.g_lane[0].u_lane.csr_rvalid, dut.g_lane[7].u_lane.mreq_valid, dut.g_lane[7].u_lane.mret_pull,
                             dut.g_lane[7].u_lane.mwr_valid, dut.g_lane[7].u_lane.csr_rvalid};

  initial begin
    // every reset at its minimum length, all together
    #100;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_apb_n = 1'b1;
    rst_vin_n = '1;

    // two-stage release in the slowest domain, then a margin
    #400;
    if ($isunknown(control)) begin
      $display("XCHECK FAIL top control outputs %b", control);
      $fatal(1);
    end
    if ($isunknown(lane_control)) begin
      $display("XCHECK FAIL lane control outputs %b", lane_control);
      $fatal(1);
    end

    // stay known while idle
    repeat (200) begin
      @(posedge clk_core);
      if ($isunknown({control, lane_control})) begin
        $display("XCHECK FAIL control outputs became unknown at %t", $time);
        $fatal(1);
      end
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
