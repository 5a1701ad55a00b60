module ids_lane #(
  parameter int PARALLEL_CANDIDATES = 4
) (
  input  logic         clk_core,
  input  logic         vin_clk,
  input  logic         rst_core_n,
  input  logic         rst_vin_n,
  input  logic [19:0]  vin_data,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic         mreq_write,
  output logic [35:0]  mreq_addr,
  output logic [3:0]   mreq_beats,
  output logic [1:0]   mreq_strb,
  output logic         mret_pull,
  input  logic         mret_valid,
  input  logic [127:0] mret_data,
  output logic         mwr_valid,
  input  logic         mwr_ready,
  output logic [127:0] mwr_data,
  output logic         mwr_last,
  input  logic         mdone_valid,
  input  logic         mflush,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_rvalid,
  output logic [31:0]  csr_rdata,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic         vin_clock;
  logic         core_rst_n;
  logic         vin_rst_n;
  logic         vin_rst_core_n;
  logic         core_rst_vin_n;

  // lane edge inputs
  logic [19:0]  vin_data_in;
  logic         mreq_ready_in;
  logic         mret_valid_in;
  logic [127:0] mret_data_in;
  logic         mwr_ready_in;
  logic         mdone_valid_in;
  logic         mflush_in;
  logic         csr_valid_in;
  logic         csr_write_in;
  logic [7:0]   csr_addr_in;
  logic [31:0]  csr_wdata_in;

  // capture path
  logic         enable;
  logic         enable_vin;
  logic         fifo_push;
  logic [63:0]  fifo_push_data;
  logic         fifo_push_dropped;
  logic [6:0]   fifo_level;
  logic         fifo_read;
  logic [63:0]  fifo_data;
  logic         fifo_release;
  logic [5:0]   fifo_release_count;

  // field ring and job
  logic         field_start;
  logic         field_start_late;
  logic [7:0]   field_sequence;
  logic         field_parity;
  logic [3:0]   buffer_complete;
  logic [31:0]  buffer_sequence;
  logic [3:0]   buffer_parity;
  logic         commit_taken;
  logic         job_start;
  logic         job_abort;
  logic [1:0]   job_buf_prev;
  logic [1:0]   job_buf_cur;
  logic [1:0]   job_buf_next;
  logic         job_parity;
  logic [27:0]  job_tile_base;
  logic         tile_done;
  logic         busy;
  logic         tile;
  logic         last_failed;
  logic [7:0]   fields_completed;
  logic [7:0]   fields_failed;

  // working set
  logic [10:0]  in_width;
  logic [9:0]   in_lines;
  logic [9:0]   out_width;
  logic [9:0]   out_lines;
  logic [15:0]  h_step;
  logic [15:0]  v_step;
  logic [15:0]  ring_base;
  logic [27:0]  tile_base0;
  logic [27:0]  tile_base1;
  logic [11:0]  tile_stride;
  logic [12:0]  poor_sad;
  logic [1023:0] hcoef;
  logic [511:0] vcoef;

  // memory clients
  logic         rd0_req_valid;
  logic         rd0_req_ready;
  logic [35:0]  rd0_req_addr;
  logic [3:0]   rd0_req_beats;
  logic         rd0_ret_valid;
  logic [127:0] rd0_ret_data;
  logic         rd1_req_valid;
  logic         rd1_req_ready;
  logic [35:0]  rd1_req_addr;
  logic [3:0]   rd1_req_beats;
  logic         rd1_ret_valid;
  logic [127:0] rd1_ret_data;
  logic         wr0_req_valid;
  logic         wr0_req_ready;
  logic [35:0]  wr0_req_addr;
  logic [3:0]   wr0_req_beats;
  logic [1:0]   wr0_req_strb;
  logic         wr0_beat_valid;
  logic         wr0_beat_ready;
  logic [127:0] wr0_beat_data;
  logic         wr0_beat_last;
  logic         wr0_done;
  logic         wr1_req_valid;
  logic         wr1_req_ready;
  logic [35:0]  wr1_req_addr;
  logic [3:0]   wr1_req_beats;
  logic [1:0]   wr1_req_strb;
  logic         wr1_beat_valid;
  logic         wr1_beat_ready;
  logic [127:0] wr1_beat_data;
  logic         wr1_beat_last;
  logic         wr1_done;

  // search to rebuild
  logic         vec_valid;
  logic [7:0]   vec_dx;
  logic [4:0]   vec_dy;
  logic         vec_poor;
  logic         search_len_valid;
  logic [11:0]  search_len;
  logic         search_done;
  logic         interp_block_done;
  logic         wi_rd_valid;
  logic         wi_rd_field;
  logic [9:0]   wi_rd_line;
  logic [7:0]   wi_rd_word;
  logic         wi_rd_ready;
  logic         wi_rd_rvalid;
  logic [63:0]  wi_rd_data;

  // video clock, clk_core in shift so that one clock shifts the lane
  ids_clock_mux u_vin_clock_mux (
    .clk0    (vin_clk),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (vin_clock)
  );

  ids_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ids_reset_sync u_vin_reset (
    .clk       (vin_clock),
    .rst_in_n  (rst_vin_n),
    .scan_mode (scan_mode),
    .rst_out_n (vin_rst_n)
  );

  // partner copies clear the far side of the input fifo
  ids_reset_sync u_vin_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_vin_n),
    .scan_mode (scan_mode),
    .rst_out_n (vin_rst_core_n)
  );

  ids_reset_sync u_core_reset_vin (
    .clk       (vin_clock),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_vin_n)
  );

  // lane edge registers
  always_ff @(posedge vin_clock) begin
    vin_data_in <= vin_data;
  end

  always_ff @(posedge clk_core) begin
    mret_data_in <= mret_data;
    csr_write_in <= csr_write;
    csr_addr_in <= csr_addr;
    csr_wdata_in <= csr_wdata;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mreq_ready_in <= 1'b0;
      mret_valid_in <= 1'b0;
      mwr_ready_in <= 1'b0;
      mdone_valid_in <= 1'b0;
      mflush_in <= 1'b0;
      csr_valid_in <= 1'b0;
    end else begin
      mreq_ready_in <= mreq_ready;
      mret_valid_in <= mret_valid;
      mwr_ready_in <= mwr_ready;
      mdone_valid_in <= mdone_valid;
      mflush_in <= mflush;
      csr_valid_in <= csr_valid;
    end
  end

  // chains are stitched after synthesis
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = (^scan_in) ^ search_done;

  // capture
  ids_sync #(.WIDTH(1)) u_enable_sync (
    .clk (vin_clock),
    .d   (enable),
    .q   (enable_vin)
  );

  ids_lane_input_formatter u_formatter (
    .clk           (vin_clock),
    .rst_n         (vin_rst_n),
    .enable        (enable_vin),
    .vin_data      (vin_data_in),
    .push          (fifo_push),
    .push_data     (fifo_push_data),
    .push_dropped  (fifo_push_dropped),
    .partner_clear (!core_rst_vin_n)
  );

  ids_lane_input_fifo u_input_fifo (
    .scan_mode        (scan_mode),
    .wr_clk           (vin_clock),
    .wr_rst_n         (vin_rst_n),
    .wr_partner_rst_n (core_rst_vin_n),
    .wr_en            (fifo_push),
    .wr_data          (fifo_push_data),
    .wr_dropped       (fifo_push_dropped),
    .rd_clk           (clk_core),
    .rd_rst_n         (core_rst_n),
    .rd_partner_rst_n (vin_rst_core_n),
    .rd_level         (fifo_level),
    .rd_en            (fifo_read),
    .rd_data          (fifo_data),
    .rd_release       (fifo_release),
    .rd_release_count (fifo_release_count)
  );

  ids_lane_writer u_writer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .flush              (mflush_in),
    .vin_clear          (!vin_rst_core_n),
    .enable             (enable),
    .in_width           (in_width),
    .in_lines           (in_lines),
    .ring_base          (ring_base),
    .commit_taken       (commit_taken),
    .fifo_level         (fifo_level),
    .fifo_read          (fifo_read),
    .fifo_data          (fifo_data),
    .fifo_release       (fifo_release),
    .fifo_release_count (fifo_release_count),
    .wr0_req_valid      (wr0_req_valid),
    .wr0_req_ready      (wr0_req_ready),
    .wr0_req_addr       (wr0_req_addr),
    .wr0_req_beats      (wr0_req_beats),
    .wr0_req_strb       (wr0_req_strb),
    .wr0_beat_valid     (wr0_beat_valid),
    .wr0_beat_ready     (wr0_beat_ready),
    .wr0_beat_data      (wr0_beat_data),
    .wr0_beat_last      (wr0_beat_last),
    .wr0_done           (wr0_done),
    .field_start        (field_start),
    .field_sequence     (field_sequence),
    .field_parity       (field_parity),
    .buffer_complete    (buffer_complete),
    .buffer_sequence    (buffer_sequence),
    .buffer_parity      (buffer_parity)
  );

  // rebuild schedule
  ids_lane_control u_control (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .field_start      (field_start),
    .field_buffer     (field_sequence[1:0]),
    .buffer_complete  (buffer_complete),
    .buffer_sequence  (buffer_sequence),
    .buffer_parity    (buffer_parity),
    .flush            (mflush_in),
    .vin_clear        (!vin_rst_core_n),
    .tile_done        (tile_done),
    .tile_base0       (tile_base0),
    .tile_base1       (tile_base1),
    .job_start        (job_start),
    .job_abort        (job_abort),
    .job_buf_prev     (job_buf_prev),
    .job_buf_cur      (job_buf_cur),
    .job_buf_next     (job_buf_next),
    .job_parity       (job_parity),
    .job_tile_base    (job_tile_base),
    .field_start_late (field_start_late),
    .busy             (busy),
    .tile             (tile),
    .last_failed      (last_failed),
    .fields_completed (fields_completed),
    .fields_failed    (fields_failed)
  );

  ids_lane_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .csr_valid        (csr_valid_in),
    .csr_write        (csr_write_in),
    .csr_addr         (csr_addr_in),
    .csr_wdata        (csr_wdata_in),
    .csr_rvalid       (csr_rvalid),
    .csr_rdata        (csr_rdata),
    .field_start      (field_start_late),
    .busy             (busy),
    .tile             (tile),
    .last_failed      (last_failed),
    .fields_completed (fields_completed),
    .fields_failed    (fields_failed),
    .field_sequence   (field_sequence),
    .field_parity     (field_parity),
    .search_len_valid (search_len_valid),
    .search_len       (search_len),
    .enable           (enable),
    .commit_taken     (commit_taken),
    .in_width         (in_width),
    .in_lines         (in_lines),
    .out_width        (out_width),
    .out_lines        (out_lines),
    .h_step           (h_step),
    .v_step           (v_step),
    .ring_base        (ring_base),
    .tile_base0       (tile_base0),
    .tile_base1       (tile_base1),
    .tile_stride      (tile_stride),
    .poor_sad         (poor_sad),
    .hcoef            (hcoef),
    .vcoef            (vcoef)
  );

  // memory client
  ids_lane_memctl u_memctl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .flush          (mflush_in),
    .job_start      (job_start),
    .job_abort      (job_abort),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready_in),
    .mreq_write     (mreq_write),
    .mreq_addr      (mreq_addr),
    .mreq_beats     (mreq_beats),
    .mreq_strb      (mreq_strb),
    .mret_pull      (mret_pull),
    .mret_valid     (mret_valid_in),
    .mret_data      (mret_data_in),
    .mwr_valid      (mwr_valid),
    .mwr_ready      (mwr_ready_in),
    .mwr_data       (mwr_data),
    .mwr_last       (mwr_last),
    .mdone_valid    (mdone_valid_in),
    .rd0_req_valid  (rd0_req_valid),
    .rd0_req_ready  (rd0_req_ready),
    .rd0_req_addr   (rd0_req_addr),
    .rd0_req_beats  (rd0_req_beats),
    .rd0_ret_valid  (rd0_ret_valid),
    .rd0_ret_data   (rd0_ret_data),
    .rd1_req_valid  (rd1_req_valid),
    .rd1_req_ready  (rd1_req_ready),
    .rd1_req_addr   (rd1_req_addr),
    .rd1_req_beats  (rd1_req_beats),
    .rd1_ret_valid  (rd1_ret_valid),
    .rd1_ret_data   (rd1_ret_data),
    .wr0_req_valid  (wr0_req_valid),
    .wr0_req_ready  (wr0_req_ready),
    .wr0_req_addr   (wr0_req_addr),
    .wr0_req_beats  (wr0_req_beats),
    .wr0_req_strb   (wr0_req_strb),
    .wr0_beat_valid (wr0_beat_valid),
    .wr0_beat_ready (wr0_beat_ready),
    .wr0_beat_data  (wr0_beat_data),
    .wr0_beat_last  (wr0_beat_last),
    .wr0_done       (wr0_done),
    .wr1_req_valid  (wr1_req_valid),
    .wr1_req_ready  (wr1_req_ready),
    .wr1_req_addr   (wr1_req_addr),
    .wr1_req_beats  (wr1_req_beats),
    .wr1_req_strb   (wr1_req_strb),
    .wr1_beat_valid (wr1_beat_valid),
    .wr1_beat_ready (wr1_beat_ready),
    .wr1_beat_data  (wr1_beat_data),
    .wr1_beat_last  (wr1_beat_last),
    .wr1_done       (wr1_done)
  );

  // rebuild datapath
  ids_lane_search #(
    .PARALLEL_CANDIDATES (PARALLEL_CANDIDATES)
  ) u_search (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .job_in_width      (in_width),
    .job_in_lines      (in_lines),
    .job_ring_base     (ring_base),
    .job_buf_prev      (job_buf_prev),
    .job_buf_next      (job_buf_next),
    .job_poor_sad      (poor_sad),
    .rd0_req_valid     (rd0_req_valid),
    .rd0_req_ready     (rd0_req_ready),
    .rd0_req_addr      (rd0_req_addr),
    .rd0_req_beats     (rd0_req_beats),
    .rd0_ret_valid     (rd0_ret_valid),
    .rd0_ret_data      (rd0_ret_data),
    .vec_valid         (vec_valid),
    .vec_dx            (vec_dx),
    .vec_dy            (vec_dy),
    .vec_poor          (vec_poor),
    .search_len_valid  (search_len_valid),
    .search_len        (search_len),
    .search_done       (search_done),
    .interp_block_done (interp_block_done),
    .wi_rd_valid       (wi_rd_valid),
    .wi_rd_field       (wi_rd_field),
    .wi_rd_line        (wi_rd_line),
    .wi_rd_word        (wi_rd_word),
    .wi_rd_ready       (wi_rd_ready),
    .wi_rd_rvalid      (wi_rd_rvalid),
    .wi_rd_data        (wi_rd_data)
  );

  ids_lane_rebuild u_rebuild (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .job_in_width      (in_width),
    .job_in_lines      (in_lines),
    .job_out_width     (out_width),
    .job_out_lines     (out_lines),
    .job_h_step        (h_step),
    .job_v_step        (v_step),
    .job_ring_base     (ring_base),
    .job_buf_cur       (job_buf_cur),
    .job_parity        (job_parity),
    .job_tile_base     (job_tile_base),
    .job_tile_stride   (tile_stride),
    .job_poor_sad      (poor_sad),
    .job_hcoef         (hcoef),
    .job_vcoef         (vcoef),
    .vec_valid         (vec_valid),
    .vec_dx            (vec_dx),
    .vec_dy            (vec_dy),
    .vec_poor          (vec_poor),
    .interp_block_done (interp_block_done),
    .wi_rd_valid       (wi_rd_valid),
    .wi_rd_field       (wi_rd_field),
    .wi_rd_line        (wi_rd_line),
    .wi_rd_word        (wi_rd_word),
    .wi_rd_ready       (wi_rd_ready),
    .wi_rd_rvalid      (wi_rd_rvalid),
    .wi_rd_data        (wi_rd_data),
    .rd1_req_valid     (rd1_req_valid),
    .rd1_req_ready     (rd1_req_ready),
    .rd1_req_addr      (rd1_req_addr),
    .rd1_req_beats     (rd1_req_beats),
    .rd1_ret_valid     (rd1_ret_valid),
    .rd1_ret_data      (rd1_ret_data),
    .wr1_req_valid     (wr1_req_valid),
    .wr1_req_ready     (wr1_req_ready),
    .wr1_req_addr      (wr1_req_addr),
    .wr1_req_beats     (wr1_req_beats),
    .wr1_req_strb      (wr1_req_strb),
    .wr1_beat_valid    (wr1_beat_valid),
    .wr1_beat_ready    (wr1_beat_ready),
    .wr1_beat_data     (wr1_beat_data),
    .wr1_beat_last     (wr1_beat_last),
    .wr1_done          (wr1_done),
    .tile_done         (tile_done)
  );

endmodule
