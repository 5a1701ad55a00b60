module ids_lane_rebuild (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          job_start,
  input  logic          job_abort,
  input  logic [10:0]   job_in_width,
  input  logic [9:0]    job_in_lines,
  input  logic [9:0]    job_out_width,
  input  logic [9:0]    job_out_lines,
  input  logic [15:0]   job_h_step,
  input  logic [15:0]   job_v_step,
  input  logic [15:0]   job_ring_base,
  input  logic [1:0]    job_buf_cur,
  input  logic          job_parity,
  input  logic [27:0]   job_tile_base,
  input  logic [11:0]   job_tile_stride,
  input  logic [12:0]   job_poor_sad,
  input  logic [1023:0] job_hcoef,
  input  logic [511:0]  job_vcoef,
  input  logic          vec_valid,
  input  logic [7:0]    vec_dx,
  input  logic [4:0]    vec_dy,
  input  logic          vec_poor,
  output logic          interp_block_done,
  output logic          wi_rd_valid,
  output logic          wi_rd_field,
  output logic [9:0]    wi_rd_line,
  output logic [7:0]    wi_rd_word,
  input  logic          wi_rd_ready,
  input  logic          wi_rd_rvalid,
  input  logic [63:0]   wi_rd_data,
  output logic          rd1_req_valid,
  input  logic          rd1_req_ready,
  output logic [35:0]   rd1_req_addr,
  output logic [3:0]    rd1_req_beats,
  input  logic          rd1_ret_valid,
  input  logic [127:0]  rd1_ret_data,
  output logic          wr1_req_valid,
  input  logic          wr1_req_ready,
  output logic [35:0]   wr1_req_addr,
  output logic [3:0]    wr1_req_beats,
  output logic [1:0]    wr1_req_strb,
  output logic          wr1_beat_valid,
  input  logic          wr1_beat_ready,
  output logic [127:0]  wr1_beat_data,
  output logic          wr1_beat_last,
  input  logic          wr1_done,
  output logic          tile_done
);

  logic [7:0] block_columns;
  logic [7:0] block_rows;

  assign block_columns = job_in_width[10:3];
  assign block_rows = job_in_lines[9:2];

  // vector rows and median
  logic        store_read_valid;
  logic [6:0]  store_read_word;
  logic [27:0] store_read_data_slot0;
  logic [27:0] store_read_data_slot1;
  logic        store_write_valid;
  logic        store_write_slot;
  logic [6:0]  store_write_word;
  logic [27:0] store_write_data;

  ids_lane_vector_store u_vector_store (
    .clk             (clk),
    .scan_mode       (scan_mode),
    .read_valid      (store_read_valid),
    .read_word       (store_read_word),
    .read_data_slot0 (store_read_data_slot0),
    .read_data_slot1 (store_read_data_slot1),
    .write_valid     (store_write_valid),
    .write_slot      (store_write_slot),
    .write_word      (store_write_word),
    .write_data      (store_write_data)
  );

  logic       smooth_valid;
  logic       smooth_ready;
  logic [7:0] smooth_dx;
  logic [4:0] smooth_dy;

  ids_lane_median u_median (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .job_start             (job_start),
    .job_abort             (job_abort),
    .job_in_width          (job_in_width),
    .job_in_lines          (job_in_lines),
    .vec_valid             (vec_valid),
    .vec_dx                (vec_dx),
    .vec_dy                (vec_dy),
    .vec_poor              (vec_poor),
    .store_read_valid      (store_read_valid),
    .store_read_word       (store_read_word),
    .store_read_data_slot0 (store_read_data_slot0),
    .store_read_data_slot1 (store_read_data_slot1),
    .store_write_valid     (store_write_valid),
    .store_write_slot      (store_write_slot),
    .store_write_word      (store_write_word),
    .store_write_data      (store_write_data),
    .out_valid             (smooth_valid),
    .out_ready             (smooth_ready),
    .out_dx                (smooth_dx),
    .out_dy                (smooth_dy)
  );

  // field n lines
  logic         fetch_block_ready;
  logic         fetch_block_done;
  logic [2:0]   fetch_line_a;
  logic [2:0]   fetch_line_b;
  logic [159:0] fetch_pixels_a;
  logic [159:0] fetch_pixels_b;

  ids_lane_field_fetch u_field_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .block_columns (block_columns),
    .job_in_lines  (job_in_lines),
    .job_ring_base (job_ring_base),
    .job_buf_cur   (job_buf_cur),
    .job_parity    (job_parity),
    .rd1_req_valid (rd1_req_valid),
    .rd1_req_ready (rd1_req_ready),
    .rd1_req_addr  (rd1_req_addr),
    .rd1_req_beats (rd1_req_beats),
    .rd1_ret_valid (rd1_ret_valid),
    .rd1_ret_data  (rd1_ret_data),
    .block_ready   (fetch_block_ready),
    .block_done    (fetch_block_done),
    .line_a        (fetch_line_a),
    .line_b        (fetch_line_b),
    .pixels_a      (fetch_pixels_a),
    .pixels_b      (fetch_pixels_b)
  );

  // built frame, block by block
  logic         segment_valid;
  logic         segment_ready;
  logic [2:0]   segment_line;
  logic [159:0] segment_data;

  ids_lane_interpolator u_interpolator (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .block_columns     (block_columns),
    .block_rows        (block_rows),
    .job_parity        (job_parity),
    .job_poor_sad      (job_poor_sad),
    .vector_valid      (smooth_valid),
    .vector_ready      (smooth_ready),
    .vector_dx         (smooth_dx),
    .vector_dy         (smooth_dy),
    .wi_rd_valid       (wi_rd_valid),
    .wi_rd_ready       (wi_rd_ready),
    .wi_rd_field       (wi_rd_field),
    .wi_rd_line        (wi_rd_line),
    .wi_rd_word        (wi_rd_word),
    .wi_rd_rvalid      (wi_rd_rvalid),
    .wi_rd_data        (wi_rd_data),
    .interp_block_done (interp_block_done),
    .fetch_block_ready (fetch_block_ready),
    .fetch_block_done  (fetch_block_done),
    .fetch_line_a      (fetch_line_a),
    .fetch_line_b      (fetch_line_b),
    .fetch_pixels_a    (fetch_pixels_a),
    .fetch_pixels_b    (fetch_pixels_b),
    .segment_valid     (segment_valid),
    .segment_ready     (segment_ready),
    .segment_line      (segment_line),
    .segment_data      (segment_data)
  );

  // scaling
  logic         column_valid;
  logic         column_ready;
  logic [9:0]   column_index;
  logic [159:0] column_data;

  ids_lane_hfilter u_hfilter (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .block_columns (block_columns),
    .block_rows    (block_rows),
    .job_out_width (job_out_width),
    .job_h_step    (job_h_step),
    .job_hcoef     (job_hcoef),
    .segment_valid (segment_valid),
    .segment_ready (segment_ready),
    .segment_line  (segment_line),
    .segment_data  (segment_data),
    .column_valid  (column_valid),
    .column_ready  (column_ready),
    .column_index  (column_index),
    .column_data   (column_data)
  );

  logic        pixel_valid;
  logic        pixel_ready;
  logic [9:0]  pixel_line;
  logic [9:0]  pixel_column;
  logic [19:0] pixel_data;

  ids_lane_vfilter u_vfilter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .job_start     (job_start),
    .job_abort     (job_abort),
    .block_rows    (block_rows),
    .job_in_lines  (job_in_lines),
    .job_out_width (job_out_width),
    .job_out_lines (job_out_lines),
    .job_v_step    (job_v_step),
    .job_vcoef     (job_vcoef),
    .column_valid  (column_valid),
    .column_ready  (column_ready),
    .column_index  (column_index),
    .column_data   (column_data),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .pixel_line    (pixel_line),
    .pixel_column  (pixel_column),
    .pixel_data    (pixel_data)
  );

  // tile in memory
  ids_lane_tile_writer u_tile_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (job_start),
    .job_abort       (job_abort),
    .job_out_width   (job_out_width),
    .job_out_lines   (job_out_lines),
    .job_tile_base   (job_tile_base),
    .job_tile_stride (job_tile_stride),
    .pixel_valid     (pixel_valid),
    .pixel_ready     (pixel_ready),
    .pixel_line      (pixel_line),
    .pixel_column    (pixel_column),
    .pixel_data      (pixel_data),
    .wr1_req_valid   (wr1_req_valid),
    .wr1_req_ready   (wr1_req_ready),
    .wr1_req_addr    (wr1_req_addr),
    .wr1_req_beats   (wr1_req_beats),
    .wr1_req_strb    (wr1_req_strb),
    .wr1_beat_valid  (wr1_beat_valid),
    .wr1_beat_ready  (wr1_beat_ready),
    .wr1_beat_data   (wr1_beat_data),
    .wr1_beat_last   (wr1_beat_last),
    .wr1_done        (wr1_done),
    .tile_done       (tile_done)
  );

endmodule
