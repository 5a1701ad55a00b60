module ids_lane_search #(
  parameter int PARALLEL_CANDIDATES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [10:0]  job_in_width,
  input  logic [9:0]   job_in_lines,
  input  logic [15:0]  job_ring_base,
  input  logic [1:0]   job_buf_prev,
  input  logic [1:0]   job_buf_next,
  input  logic [12:0]  job_poor_sad,
  output logic         rd0_req_valid,
  input  logic         rd0_req_ready,
  output logic [35:0]  rd0_req_addr,
  output logic [3:0]   rd0_req_beats,
  input  logic         rd0_ret_valid,
  input  logic [127:0] rd0_ret_data,
  output logic         vec_valid,
  output logic [7:0]   vec_dx,
  output logic [4:0]   vec_dy,
  output logic         vec_poor,
  output logic         search_len_valid,
  output logic [11:0]  search_len,
  output logic         search_done,
  input  logic         interp_block_done,
  input  logic         wi_rd_valid,
  input  logic         wi_rd_field,
  input  logic [9:0]   wi_rd_line,
  input  logic [7:0]   wi_rd_word,
  output logic         wi_rd_ready,
  output logic         wi_rd_rvalid,
  output logic [63:0]  wi_rd_data
);

  logic             clear;
  logic [7:0]       load_band;
  logic [7:0]       load_columns;
  logic             interp_open;
  logic [7:0]       search_row;
  logic [7:0]       search_column;
  logic             fill_valid;
  logic             fill_field;
  logic             fill_half;
  logic [6:0]       fill_address;
  logic [127:0]     fill_data;
  logic             fill_busy;
  logic [7:0]       read_request;
  logic [7:0][6:0]  read_address;
  logic [7:0]       read_grant;
  logic [7:0][63:0] read_data;

  assign clear = job_start || job_abort;

  ids_lane_search_loader #(
    .PARALLEL_CANDIDATES (PARALLEL_CANDIDATES)
  ) u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .columns           (job_in_width[10:3]),
    .rows              (job_in_lines[9:2]),
    .job_ring_base     (job_ring_base),
    .job_buf_prev      (job_buf_prev),
    .job_buf_next      (job_buf_next),
    .rd0_req_valid     (rd0_req_valid),
    .rd0_req_ready     (rd0_req_ready),
    .rd0_req_addr      (rd0_req_addr),
    .rd0_req_beats     (rd0_req_beats),
    .rd0_ret_valid     (rd0_ret_valid),
    .rd0_ret_data      (rd0_ret_data),
    .interp_block_done (interp_block_done),
    .search_row        (search_row),
    .search_column     (search_column),
    .fill_busy         (fill_busy),
    .fill_valid        (fill_valid),
    .fill_field        (fill_field),
    .fill_half         (fill_half),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .load_band         (load_band),
    .load_columns      (load_columns),
    .interp_open       (interp_open)
  );

  ids_lane_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .clear          (clear),
    .search_request (read_request),
    .search_address (read_address),
    .search_grant   (read_grant),
    .search_data    (read_data),
    .fill_valid     (fill_valid),
    .fill_field     (fill_field),
    .fill_half      (fill_half),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .fill_busy      (fill_busy),
    .interp_open    (interp_open),
    .load_columns   (load_columns),
    .wi_rd_valid    (wi_rd_valid),
    .wi_rd_ready    (wi_rd_ready),
    .wi_rd_field    (wi_rd_field),
    .wi_rd_line     (wi_rd_line),
    .wi_rd_word     (wi_rd_word),
    .wi_rd_rvalid   (wi_rd_rvalid),
    .wi_rd_data     (wi_rd_data)
  );

  ids_lane_matcher #(
    .PARALLEL_CANDIDATES (PARALLEL_CANDIDATES)
  ) u_matcher (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_abort        (job_abort),
    .job_in_width     (job_in_width),
    .job_in_lines     (job_in_lines),
    .job_poor_sad     (job_poor_sad),
    .load_band        (load_band),
    .load_columns     (load_columns),
    .search_row       (search_row),
    .search_column    (search_column),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .vec_valid        (vec_valid),
    .vec_dx           (vec_dx),
    .vec_dy           (vec_dy),
    .vec_poor         (vec_poor),
    .search_len_valid (search_len_valid),
    .search_len       (search_len),
    .search_done      (search_done)
  );

endmodule
