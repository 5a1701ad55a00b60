module ids_lane_search_loader #(
  parameter int PARALLEL_CANDIDATES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         job_abort,
  input  logic [7:0]   columns,
  input  logic [7:0]   rows,
  input  logic [15:0]  job_ring_base,
  input  logic [1:0]   job_buf_prev,
  input  logic [1:0]   job_buf_next,
  output logic         rd0_req_valid,
  input  logic         rd0_req_ready,
  output logic [35:0]  rd0_req_addr,
  output logic [3:0]   rd0_req_beats,
  input  logic         rd0_ret_valid,
  input  logic [127:0] rd0_ret_data,
  input  logic         interp_block_done,
  input  logic [7:0]   search_row,
  input  logic [7:0]   search_column,
  input  logic         fill_busy,
  output logic         fill_valid,
  output logic         fill_field,
  output logic         fill_half,
  output logic [6:0]   fill_address,
  output logic [127:0] fill_data,
  output logic [7:0]   load_band,
  output logic [7:0]   load_columns,
  output logic         interp_open
);

  localparam int P = PARALLEL_CANDIDATES;
  localparam int SPAN = 2 * P;
  localparam int PAIR_STRIDE = 240;

  typedef enum logic [2:0] {
    IDLE,
    BAND_START,
    BAND_ISSUE,
    BAND_DRAIN,
    COLUMN_WAIT,
    COLUMN_ISSUE,
    COLUMN_DRAIN,
    BAND_END
  } state_t;

  state_t             state;
  logic [3:0]         band_words;
  logic [7:0]         band;
  logic [2:0]         band_mod6;
  logic signed [17:0] band_base;
  logic [3:0]         pair_low;
  logic [3:0]         pair_high;
  logic [8:0]         pairs_left;
  logic [7:0]         column;
  logic [4:0]         column_slot;
  logic signed [13:0] interp_ahead;
  logic [8:0]         outstanding;
  logic [3:0]         issue_pair;
  logic               issue_field;
  logic [3:0]         issue_word;
  logic signed [17:0] issue_base;
  logic [3:0]         return_pair;
  logic               return_field;
  logic [3:0]         return_word;
  logic [15:0]        issue_beat;
  logic [8:0]         beats_to_boundary;
  logic [3:0]         burst;
  logic               accept;
  logic               drained;
  logic               band_mode;
  logic               column_allowed;
  logic               band_allowed;
  logic               last_request;

  assign load_band = band;
  assign interp_open = interp_ahead < 14'(signed'({6'd0, columns}));

  // line pairs of the band that lie in the field
  assign pair_low = (band >= 8'd3) ? 4'd0 : 4'(8'd6 - 8'd2 * band);
  assign pairs_left = 9'd2 * (9'(rows) - 9'(band)) + 9'd5;
  assign pair_high = (pairs_left > 9'd11) ? 4'd11 : pairs_left[3:0];

  // request payload; a band burst stops at a 4 KiB boundary
  assign issue_beat = 16'(issue_base) + ((state == BAND_ISSUE) ? 16'(issue_word) : 16'(column));
  assign beats_to_boundary = 9'd256 - 9'(issue_beat[7:0]);
  assign burst = (9'(band_words - issue_word) < beats_to_boundary) ? band_words - issue_word : beats_to_boundary[3:0];
  assign rd0_req_valid = (state == BAND_ISSUE) || (state == COLUMN_ISSUE);
  assign rd0_req_addr = {job_ring_base, issue_field ? job_buf_next : job_buf_prev, 2'b11, issue_beat};
  assign rd0_req_beats = (state == BAND_ISSUE) ? burst - 4'd1 : 4'd0;
  assign accept = rd0_req_valid && rd0_req_ready;
  assign last_request = issue_field && (issue_pair == pair_high);
  assign drained = (outstanding == 9'd0) && !fill_busy;

  // the slot of column x is reused by x + 21, so x - 21 must be behind the search and the interpolator
  assign column_allowed = ((band == rows) || (search_row != band) || (9'(column) <= 9'(search_column) + 9'(SPAN + 1)))
                        && (interp_ahead + 14'sd21 - 14'(SPAN) > 14'(signed'({6'd0, column})));
  assign band_allowed = (search_row > band) && (interp_ahead >= 14'(signed'({6'd0, columns})));

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      state <= IDLE;
      band <= 8'd0;
      band_mod6 <= 3'd0;
      band_base <= -18'sd1440;
      load_columns <= 8'd0;
    end else if (job_start) begin
      state <= BAND_START;
      band <= 8'd0;
      band_mod6 <= 3'd0;
      band_base <= -18'sd1440;
      load_columns <= 8'd0;
    end else begin
      case (state)
        BAND_START: begin
          state <= BAND_ISSUE;
        end
        BAND_ISSUE: begin
          if (accept && (issue_word + burst == band_words) && last_request) begin
            state <= BAND_DRAIN;
          end
        end
        BAND_DRAIN: begin
          if (drained) begin
            load_columns <= 8'(band_words);
            state <= COLUMN_WAIT;
          end
        end
        COLUMN_WAIT: begin
          if (column == columns) begin
            state <= BAND_END;
          end else if (column_allowed) begin
            state <= COLUMN_ISSUE;
          end
        end
        COLUMN_ISSUE: begin
          if (accept && last_request) begin
            state <= COLUMN_DRAIN;
          end
        end
        COLUMN_DRAIN: begin
          if (drained) begin
            load_columns <= load_columns + 8'd1;
            state <= COLUMN_WAIT;
          end
        end
        BAND_END: begin
          if (band == rows) begin
            state <= IDLE;
          end else if (band_allowed) begin
            band <= band + 8'd1;
            load_columns <= 8'd0;
            band_mod6 <= (band_mod6 == 3'd5) ? 3'd0 : band_mod6 + 3'd1;
            band_base <= band_base + 18'sd480;
            state <= BAND_START;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      band_words <= (columns > 8'(SPAN)) ? 4'(SPAN + 1) : columns[3:0];
    end
  end

  // interpolator progress against the band; a band moves it back by one block row
  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      interp_ahead <= 14'sd0;
    end else if (job_start) begin
      interp_ahead <= 14'(signed'({6'd0, columns}));
    end else begin
      interp_ahead <= interp_ahead + 14'(interp_block_done) - (((state == BAND_END) && (band != rows) && band_allowed) ? 14'(signed'({6'd0, columns})) : 14'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort || job_start) begin
      outstanding <= 9'd0;
    end else begin
      outstanding <= outstanding + (accept ? 9'(rd0_req_beats) + 9'd1 : 9'd0) - 9'(rd0_ret_valid);
    end
  end

  // request walk: line pair, then field, then words
  always_ff @(posedge clk) begin
    if (state == BAND_START) begin
      issue_pair <= pair_low;
      issue_field <= 1'b0;
      issue_word <= 4'd0;
      issue_base <= band_base + 18'(PAIR_STRIDE) * 18'(pair_low);
      column <= 8'(band_words);
      column_slot <= 5'(band_words);
    end else if ((state == COLUMN_WAIT) && (column != columns) && column_allowed) begin
      issue_pair <= pair_low;
      issue_field <= 1'b0;
      issue_base <= band_base + 18'(PAIR_STRIDE) * 18'(pair_low);
    end else if ((state == COLUMN_DRAIN) && drained) begin
      column <= column + 8'd1;
      column_slot <= (column_slot == 5'd20) ? 5'd0 : column_slot + 5'd1;
    end else if (accept) begin
      if ((state == COLUMN_ISSUE) || (issue_word + burst == band_words)) begin
        issue_word <= 4'd0;
        issue_field <= !issue_field;
        if (issue_field) begin
          issue_pair <= issue_pair + 4'd1;
          issue_base <= issue_base + 18'(PAIR_STRIDE);
        end
      end else begin
        issue_word <= issue_word + burst;
      end
    end
  end

  // return walk in the same order
  assign band_mode = (state == BAND_ISSUE) || (state == BAND_DRAIN);

  always_ff @(posedge clk) begin
    if ((state == BAND_START) || ((state == COLUMN_WAIT) && column_allowed)) begin
      return_pair <= pair_low;
      return_field <= 1'b0;
      return_word <= 4'd0;
    end else if (rd0_ret_valid) begin
      if (!band_mode || (return_word == band_words - 4'd1)) begin
        return_word <= 4'd0;
        return_field <= !return_field;
        if (return_field) begin
          return_pair <= return_pair + 4'd1;
        end
      end else begin
        return_word <= return_word + 4'd1;
      end
    end
  end

  // window write of a returned beat
  logic [3:0] line_row_sum;
  logic [2:0] line_row;

  assign line_row_sum = 4'(band_mod6) + 4'd3 + 4'(return_pair[3:1]);
  assign line_row = (line_row_sum >= 4'd12) ? 3'(line_row_sum - 4'd12) : ((line_row_sum >= 4'd6) ? 3'(line_row_sum - 4'd6) : line_row_sum[2:0]);
  assign fill_valid = rd0_ret_valid;
  assign fill_field = return_field;
  assign fill_half = return_pair[0];
  assign fill_address = 7'(line_row * 7'd21) + (band_mode ? 7'(return_word) : 7'(column_slot));
  assign fill_data = rd0_ret_data;

endmodule
