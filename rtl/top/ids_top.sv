module ids_top (
  input  logic          clk_core,
  input  logic          clk_fab,
  input  logic          pclk,
  input  logic          scan_clk,
  input  logic          vin0_clk,
  input  logic          vin1_clk,
  input  logic          vin2_clk,
  input  logic          vin3_clk,
  input  logic          vin4_clk,
  input  logic          vin5_clk,
  input  logic          vin6_clk,
  input  logic          vin7_clk,
  input  logic          rst_core_n,
  input  logic          rst_fab_n,
  input  logic          rst_apb_n,
  input  logic          rst_vin0_n,
  input  logic          rst_vin1_n,
  input  logic          rst_vin2_n,
  input  logic          rst_vin3_n,
  input  logic          rst_vin4_n,
  input  logic          rst_vin5_n,
  input  logic          rst_vin6_n,
  input  logic          rst_vin7_n,
  input  logic [19:0]   vin0_data,
  input  logic [19:0]   vin1_data,
  input  logic [19:0]   vin2_data,
  input  logic [19:0]   vin3_data,
  input  logic [19:0]   vin4_data,
  input  logic [19:0]   vin5_data,
  input  logic [19:0]   vin6_data,
  input  logic [19:0]   vin7_data,
  output logic [2:0]    axi_awid,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  input  logic [2:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  output logic [2:0]    axi_arid,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  output logic [3:0]    axi_arcache,
  output logic [2:0]    axi_arprot,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  input  logic [2:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [15:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]   scan_out
);

  logic                core_clk;
  logic                fab_clk;
  logic                apb_clk;
  logic                core_rst_n;
  logic                fab_rst_n;
  logic                apb_rst_n;
  logic                fab_up_core;
  logic                apb_up_core;
  logic                core_up_fab;
  logic                apb_up_fab;
  logic                core_up_apb;
  logic                fab_up_apb;
  logic                fab_down_core;
  logic                apb_down_core;
  logic                core_down_fab;
  logic                apb_down_fab;
  logic                core_down_apb;
  logic                fab_down_apb;
  logic [7:0]          vin_clk;
  logic [7:0]          rst_vin_n;
  logic [7:0][19:0]    vin_data;
  logic [7:0]          lane_enable;
  logic [6:0]          axi_attr;
  logic [7:0]          config_lane_enable;
  logic [6:0]          config_axi_attr;
  logic                config_toggle;
  logic [7:0]          mreq_valid;
  logic [7:0]          mreq_ready;
  logic [7:0]          mreq_write;
  logic [7:0][35:0]    mreq_addr;
  logic [7:0][3:0]     mreq_beats;
  logic [7:0][1:0]     mreq_strb;
  logic [7:0]          mret_pull;
  logic [7:0]          mret_valid;
  logic [7:0][127:0]   mret_data;
  logic [7:0]          mwr_valid;
  logic [7:0]          mwr_ready;
  logic [7:0][127:0]   mwr_data;
  logic [7:0]          mwr_last;
  logic [7:0]          mdone_valid;
  logic [7:0]          mflush;
  logic [7:0]          flush;
  logic [7:0]          csr_valid;
  logic [7:0]          csr_write;
  logic [7:0][7:0]     csr_addr;
  logic [7:0][31:0]    csr_wdata;
  logic [7:0]          csr_rvalid;
  logic [7:0][31:0]    csr_rdata;
  logic [7:0]          burst_landed;
  logic [7:0]          burst_claim;
  logic [7:0]          write_region_empty;
  logic [7:0]          return_region_empty;
  logic [3:0]          read_used;
  logic                read_push;
  logic [49:0]         read_push_data;
  logic                read_head_valid;
  logic [49:0]         read_head;
  logic                read_pop;
  logic [3:0]          write_used;
  logic                write_push;
  logic [51:0]         write_push_data;
  logic                write_head_valid;
  logic [51:0]         write_head;
  logic                write_pop;
  logic [3:0]          return_write_enable;
  logic [6:0]          return_write_address;
  logic [127:0]        return_write_data;
  logic [3:0]          return_read_enable;
  logic [6:0]          return_read_address;
  logic [3:0][127:0]   return_read_data;
  logic [7:0][6:0]     return_fill_gray;
  logic [1:0]          write_write_enable;
  logic [6:0]          write_write_address;
  logic [127:0]        write_write_data;
  logic [1:0]          write_read_enable;
  logic [6:0]          write_read_address;
  logic [1:0][127:0]   write_read_data;
  logic [7:0][5:0]     write_drain_gray;
  logic [7:0][3:0]     done_gray;
  logic [7:0]          axi_error;
  logic [7:0]          axi_error_apb;
  logic [7:0]          field_event;
  logic [7:0]          field_event_apb;
  logic                bridge_request;
  logic [2:0]          bridge_lane;
  logic [7:0]          bridge_address;
  logic                bridge_write;
  logic [31:0]         bridge_wdata;
  logic                bridge_acknowledge;
  logic [31:0]         bridge_rdata;

  // clocks: the clk_core mux drives the whole clk_core trunk, lanes included
  ids_clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  ids_clock_mux u_fab_clock_mux (
    .clk0    (clk_fab),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fab_clk)
  );

  ids_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (apb_clk)
  );

  // resets of each domain
  ids_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ids_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  ids_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // partner resets arrive as synchronized levels and act only as synchronous
  // clears, so their asynchronous assertion never reaches running logic.
  ids_sync #(
    .WIDTH (2)
  ) u_core_partner_reset (
    .clk (core_clk),
    .d   ({rst_fab_n | scan_mode, rst_apb_n | scan_mode}),
    .q   ({fab_up_core, apb_up_core})
  );

  ids_sync #(
    .WIDTH (2)
  ) u_fab_partner_reset (
    .clk (fab_clk),
    .d   ({rst_core_n | scan_mode, rst_apb_n | scan_mode}),
    .q   ({core_up_fab, apb_up_fab})
  );

  ids_sync #(
    .WIDTH (2)
  ) u_apb_partner_reset (
    .clk (apb_clk),
    .d   ({rst_core_n | scan_mode, rst_fab_n | scan_mode}),
    .q   ({core_up_apb, fab_up_apb})
  );

  assign fab_down_core = !fab_up_core;
  assign apb_down_core = !apb_up_core;
  assign core_down_fab = !core_up_fab;
  assign apb_down_fab = !apb_up_fab;
  assign core_down_apb = !core_up_apb;
  assign fab_down_apb = !fab_up_apb;

  // request arbiter and queues
  ids_top_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fab_down        (fab_down_core),
    .lane_enable     (lane_enable),
    .axi_attr        (axi_attr),
    .mreq_valid      (mreq_valid),
    .mreq_write      (mreq_write),
    .mreq_addr       (mreq_addr),
    .mreq_beats      (mreq_beats),
    .mreq_strb       (mreq_strb),
    .mreq_ready      (mreq_ready),
    .mflush          (mflush),
    .flush           (flush),
    .burst_landed    (burst_landed),
    .burst_claim     (burst_claim),
    .lane_idle       (write_region_empty & return_region_empty),
    .read_used       (read_used),
    .read_push       (read_push),
    .read_push_data  (read_push_data),
    .write_used      (write_used),
    .write_push      (write_push),
    .write_push_data (write_push_data)
  );

  ids_top_request_fifo #(
    .WIDTH (50)
  ) u_read_queue (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (fab_down_core),
    .push        (read_push),
    .push_data   (read_push_data),
    .used        (read_used),
    .read_clk    (fab_clk),
    .read_rst_n  (fab_rst_n),
    .read_clear  (core_down_fab),
    .pop         (read_pop),
    .head_valid  (read_head_valid),
    .head_data   (read_head)
  );

  ids_top_request_fifo #(
    .WIDTH (52)
  ) u_write_queue (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (fab_down_core),
    .push        (write_push),
    .push_data   (write_push_data),
    .used        (write_used),
    .read_clk    (fab_clk),
    .read_rst_n  (fab_rst_n),
    .read_clear  (core_down_fab),
    .pop         (write_pop),
    .head_valid  (write_head_valid),
    .head_data   (write_head)
  );

  // write path
  ids_top_write_bus u_write_bus (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .fab_down             (fab_down_core),
    .lane_enable          (lane_enable),
    .flush                (flush),
    .mflush               (mflush),
    .mwr_valid            (mwr_valid),
    .mwr_data             (mwr_data),
    .mwr_last             (mwr_last),
    .mwr_ready            (mwr_ready),
    .burst_claim          (burst_claim),
    .burst_landed         (burst_landed),
    .drain_pointer_gray   (write_drain_gray),
    .region_empty         (write_region_empty),
    .buffer_write_enable  (write_write_enable),
    .buffer_write_address (write_write_address),
    .buffer_write_data    (write_write_data)
  );

  ids_top_write_buffer u_write_buffer (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .scan_mode     (scan_mode),
    .write_enable  (write_write_enable),
    .write_address (write_write_address),
    .write_data    (write_write_data),
    .read_enable   (write_read_enable),
    .read_address  (write_read_address),
    .read_data     (write_read_data)
  );

  // read return path
  ids_top_return_buffer u_return_buffer (
    .fab_clk       (fab_clk),
    .core_clk      (core_clk),
    .scan_mode     (scan_mode),
    .write_enable  (return_write_enable),
    .write_address (return_write_address),
    .write_data    (return_write_data),
    .read_enable   (return_read_enable),
    .read_address  (return_read_address),
    .read_data     (return_read_data)
  );

  ids_top_return_bus u_return_bus (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .fab_down            (fab_down_core),
    .flush               (flush),
    .mflush              (mflush),
    .mret_pull           (mret_pull),
    .mret_valid          (mret_valid),
    .mret_data           (mret_data),
    .fill_pointer_gray   (return_fill_gray),
    .region_empty        (return_region_empty),
    .buffer_read_enable  (return_read_enable),
    .buffer_read_address (return_read_address),
    .buffer_read_data    (return_read_data)
  );

  ids_top_completion u_completion (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .fab_down    (fab_down_core),
    .flush       (flush),
    .done_gray   (done_gray),
    .mdone_valid (mdone_valid)
  );

  // AXI master
  ids_top_axi u_axi (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n),
    .core_down            (core_down_fab),
    .read_head_valid      (read_head_valid),
    .read_head            (read_head),
    .read_pop             (read_pop),
    .write_head_valid     (write_head_valid),
    .write_head           (write_head),
    .write_pop            (write_pop),
    .return_write_enable  (return_write_enable),
    .return_write_address (return_write_address),
    .return_write_data    (return_write_data),
    .return_fill_gray     (return_fill_gray),
    .write_read_enable    (write_read_enable),
    .write_read_address   (write_read_address),
    .write_read_data      (write_read_data),
    .write_drain_gray     (write_drain_gray),
    .done_gray            (done_gray),
    .error_event          (axi_error),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready)
  );

  // registers and the csr bridge
  ids_top_apb u_apb (
    .clk                (apb_clk),
    .rst_n              (apb_rst_n),
    .core_down          (core_down_apb),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .field_event        (field_event_apb),
    .error_event        (axi_error_apb),
    .lane_enable        (config_lane_enable),
    .axi_attr           (config_axi_attr),
    .config_toggle      (config_toggle),
    .bridge_request     (bridge_request),
    .bridge_lane        (bridge_lane),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata)
  );

  ids_top_csr u_csr (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .apb_down           (apb_down_core),
    .bridge_request     (bridge_request),
    .bridge_lane        (bridge_lane),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .config_toggle      (config_toggle),
    .config_lane_enable (config_lane_enable),
    .config_axi_attr    (config_axi_attr),
    .lane_enable        (lane_enable),
    .axi_attr           (axi_attr),
    .field_event        (field_event),
    .csr_valid          (csr_valid),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_rvalid         (csr_rvalid),
    .csr_rdata          (csr_rdata)
  );

  ids_top_event_crossing u_field_event_crossing (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_n),
    .source_clear      (apb_down_core),
    .source_event      (field_event),
    .destination_clk   (apb_clk),
    .destination_rst_n (apb_rst_n),
    .destination_clear (core_down_apb),
    .destination_event (field_event_apb)
  );

  ids_top_event_crossing u_axi_error_crossing (
    .source_clk        (fab_clk),
    .source_rst_n      (fab_rst_n),
    .source_clear      (apb_down_fab),
    .source_event      (axi_error),
    .destination_clk   (apb_clk),
    .destination_rst_n (apb_rst_n),
    .destination_clear (fab_down_apb),
    .destination_event (axi_error_apb)
  );

  // lanes
  assign vin_clk = {vin7_clk, vin6_clk, vin5_clk, vin4_clk, vin3_clk, vin2_clk, vin1_clk, vin0_clk};
  assign rst_vin_n = {rst_vin7_n, rst_vin6_n, rst_vin5_n, rst_vin4_n, rst_vin3_n, rst_vin2_n, rst_vin1_n, rst_vin0_n};
  assign vin_data = {vin7_data, vin6_data, vin5_data, vin4_data, vin3_data, vin2_data, vin1_data, vin0_data};

  for (genvar n = 0; n < 8; n++) begin : g_lane
    ids_lane u_lane (
      .clk_core    (core_clk),
      .vin_clk     (vin_clk[n]),
      .rst_core_n  (rst_core_n),
      .rst_vin_n   (rst_vin_n[n]),
      .vin_data    (vin_data[n]),
      .mreq_valid  (mreq_valid[n]),
      .mreq_ready  (mreq_ready[n]),
      .mreq_write  (mreq_write[n]),
      .mreq_addr   (mreq_addr[n]),
      .mreq_beats  (mreq_beats[n]),
      .mreq_strb   (mreq_strb[n]),
      .mret_pull   (mret_pull[n]),
      .mret_valid  (mret_valid[n]),
      .mret_data   (mret_data[n]),
      .mwr_valid   (mwr_valid[n]),
      .mwr_ready   (mwr_ready[n]),
      .mwr_data    (mwr_data[n]),
      .mwr_last    (mwr_last[n]),
      .mdone_valid (mdone_valid[n]),
      .mflush      (mflush[n]),
      .csr_valid   (csr_valid[n]),
      .csr_write   (csr_write[n]),
      .csr_addr    (csr_addr[n]),
      .csr_wdata   (csr_wdata[n]),
      .csr_rvalid  (csr_rvalid[n]),
      .csr_rdata   (csr_rdata[n]),
      .scan_mode   (scan_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[8*n +: 8]),
      .scan_out    (scan_out[8*n +: 8])
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[71:64] = 8'd0;

endmodule
