module ids_lane_matcher #(
  parameter int PARALLEL_CANDIDATES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             job_start,
  input  logic             job_abort,
  input  logic [10:0]      job_in_width,
  input  logic [9:0]       job_in_lines,
  input  logic [12:0]      job_poor_sad,
  input  logic [7:0]       load_band,
  input  logic [7:0]       load_columns,
  output logic [7:0]       search_row,
  output logic [7:0]       search_column,
  output logic [7:0]       read_request,
  output logic [7:0][6:0]  read_address,
  input  logic [7:0]       read_grant,
  input  logic [7:0][63:0] read_data,
  output logic             vec_valid,
  output logic [7:0]       vec_dx,
  output logic [4:0]       vec_dy,
  output logic             vec_poor,
  output logic             search_len_valid,
  output logic [11:0]      search_len,
  output logic             search_done
);

  localparam int P = PARALLEL_CANDIDATES;
  localparam int RANGE = 16 * P;
  localparam int SPAN = 2 * P;
  localparam int WINDOW = P + 8;
  localparam int LEVELS = (P > 2) ? 2 : 1;
  localparam int LAST_STEP = 31;
  localparam int LAST_ROW = 16;

  typedef struct packed {
    logic        valid;
    logic [19:0] key;
    logic [7:0]  dx;
  } candidate_t;

  function automatic int entries_at(input int level);
    return (P + (1 << level) - 1) >> level;
  endfunction

  function automatic candidate_t pick(input candidate_t first, input candidate_t second);
    if (second.valid && (!first.valid || (second.key < first.key))) begin
      return second;
    end
    return first;
  endfunction

  logic       running;
  logic       clear;
  logic [7:0] columns;
  logic [7:0] rows;

  assign clear = job_start || job_abort;
  assign columns = job_in_width[10:3];
  assign rows = job_in_lines[9:2];

  always_ff @(posedge clk) begin
    if (!rst_n || job_abort) begin
      running <= 1'b0;
    end else if (job_start) begin
      running <= 1'b1;
    end
  end

  // block being searched and its successor

  logic [7:0]  current_row;
  logic [7:0]  current_column;
  logic [2:0]  current_row_mod6;
  logic [4:0]  current_slot_prev;
  logic [4:0]  current_slot_next;
  logic [10:0] current_left;
  logic [10:0] current_right;
  logic [9:0]  current_top;
  logic [9:0]  current_bottom;
  logic [7:0]  successor_row;
  logic [7:0]  successor_column;
  logic [2:0]  successor_row_mod6;
  logic [4:0]  successor_slot_prev;
  logic [4:0]  successor_slot_next;
  logic [10:0] successor_left;
  logic [10:0] successor_right;
  logic [9:0]  successor_top;
  logic [9:0]  successor_bottom;
  logic        current_ready;
  logic        successor_ready;
  logic        move;

  function automatic logic [4:0] slot_up(input logic [4:0] value);
    return (value == 5'd20) ? 5'd0 : value + 5'd1;
  endfunction

  // a block is ready once its band is in and its last column is written
  function automatic logic block_ready(input logic [7:0] row, input logic [7:0] column, input logic [7:0] band, input logic [7:0] written, input logic [7:0] total_columns, input logic [7:0] total_rows);
    logic [8:0] needed;
    needed = 9'(column) + 9'(SPAN + 1);
    return (row < total_rows) && (band == row) && ((9'(written) >= needed) || (written == total_columns));
  endfunction

  always_comb begin
    if (current_column == columns - 8'd1) begin
      successor_row = current_row + 8'd1;
      successor_column = 8'd0;
      successor_row_mod6 = (current_row_mod6 == 3'd5) ? 3'd0 : current_row_mod6 + 3'd1;
      successor_slot_prev = 5'(SPAN);
      successor_slot_next = 5'(21 - SPAN);
      successor_left = 11'd0;
      successor_right = job_in_width - 11'd8;
      successor_top = current_top + 10'd4;
      successor_bottom = current_bottom - 10'd4;
    end else begin
      successor_row = current_row;
      successor_column = current_column + 8'd1;
      successor_row_mod6 = current_row_mod6;
      successor_slot_prev = slot_up(current_slot_prev);
      successor_slot_next = slot_up(current_slot_next);
      successor_left = current_left + 11'd8;
      successor_right = current_right - 11'd8;
      successor_top = current_top;
      successor_bottom = current_bottom;
    end
  end

  assign current_ready = running && block_ready(current_row, current_column, load_band, load_columns, columns, rows);
  assign successor_ready = running && block_ready(successor_row, successor_column, load_band, load_columns, columns, rows);
  assign search_row = current_row;
  assign search_column = current_column;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      current_row <= 8'd0;
      current_column <= 8'd0;
      current_row_mod6 <= 3'd0;
      current_slot_prev <= 5'(SPAN);
      current_slot_next <= 5'(21 - SPAN);
      current_left <= 11'd0;
      current_right <= job_in_width - 11'd8;
      current_top <= 10'd0;
      current_bottom <= job_in_lines - 10'd4;
    end else if (move) begin
      current_row <= successor_row;
      current_column <= successor_column;
      current_row_mod6 <= successor_row_mod6;
      current_slot_prev <= successor_slot_prev;
      current_slot_next <= successor_slot_next;
      current_left <= successor_left;
      current_right <= successor_right;
      current_top <= successor_top;
      current_bottom <= successor_bottom;
    end
  end

  // window readers, one per macro

  logic [7:0]      write_enable;
  logic [7:0][1:0] write_slot;
  logic [7:0][2:0] landed;
  logic [7:0]      first_read;
  logic [7:0]      first_read_successor;
  logic            load;
  logic [1:0]      advance;

  for (genvar m = 0; m < 8; m++) begin : g_reader
    ids_lane_matcher_reader #(
      .PARALLEL_CANDIDATES (P),
      .FIELD               (m >= 4),
      .PHASE               (m % 4)
    ) u_reader (
      .clk                  (clk),
      .rst_n                (rst_n),
      .clear                (clear),
      .current_ready        (current_ready),
      .current_row_mod6     (current_row_mod6),
      .current_slot         ((m >= 4) ? current_slot_next : current_slot_prev),
      .successor_ready      (successor_ready),
      .successor_row_mod6   (successor_row_mod6),
      .successor_slot       ((m >= 4) ? successor_slot_next : successor_slot_prev),
      .block_move           (move),
      .consume              (load),
      .consume_words        (advance),
      .grant                (read_grant[m]),
      .request              (read_request[m]),
      .address              (read_address[m]),
      .landed               (landed[m]),
      .write_enable         (write_enable[m]),
      .write_slot           (write_slot[m]),
      .first_read           (first_read[m]),
      .first_read_successor (first_read_successor[m])
    );
  end

  // staged words, four per macro

  logic [63:0] slot_data [8][4];

  for (genvar m = 0; m < 8; m++) begin : g_slot_macro
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic slot_clock;

      ids_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_enable[m] && (write_slot[m] == 2'(s))),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      logic [63:0] word;

      always_ff @(posedge slot_clock) begin
        word <= read_data[m];
      end

      assign slot_data[m][s] = word;
    end
  end

  // window load schedule

  logic [4:0] row_index;
  logic [4:0] step;
  logic [1:0] slot_base;
  logic [7:0] step_position;
  logic       word_carry;
  logic [2:0] offset;
  logic [1:0] first_slot;
  logic [2:0] words_needed;
  logic       words_landed;

  assign step_position = 8'(step) * 8'(P);
  assign offset = step_position[2:0];
  assign first_slot = slot_base + step_position[4:3];
  assign words_needed = 3'((int'(offset) + WINDOW - 1) / 8 + 1);
  assign word_carry = (4'(offset) + 4'(P)) >= 4'd8;
  assign advance = (step == 5'(LAST_STEP)) ? 2'd2 : {1'b0, word_carry};

  always_comb begin
    words_landed = 1'b1;
    for (int m = 0; m < 8; m++) begin
      if (landed[m] < words_needed) begin
        words_landed = 1'b0;
      end
    end
  end

  assign load = running && (current_row < rows) && words_landed;
  assign move = load && (row_index == 5'(LAST_ROW)) && (step == 5'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_index <= 5'd0;
      step <= 5'd0;
      slot_base <= 2'd0;
    end else if (load) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP)) begin
        slot_base <= slot_base + 2'd1;
        row_index <= (row_index == 5'(LAST_ROW)) ? 5'd0 : row_index + 5'd1;
      end
    end
  end

  // window registers; field n+1 lanes are paired by line, which swaps macro phases on odd rows

  logic [3:0][WINDOW-1:0][7:0] window_prev_in;
  logic [3:0][WINDOW-1:0][7:0] window_next_in;
  logic [3:0][WINDOW-1:0][7:0] window_prev;
  logic [3:0][WINDOW-1:0][7:0] window_next;
  logic                        window_clock;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0][7:0] stream_prev;
      logic [23:0][7:0] stream_next;
      logic [2:0]       next_macro;
      next_macro = {1'b1, 2'(lane) ^ {row_index[0], 1'b0}};
      for (int e = 0; e < 3; e++) begin
        for (int b = 0; b < 8; b++) begin
          stream_prev[8*e+b] = slot_data[lane][2'(first_slot + 2'(e))][8*(7-b) +: 8];
          stream_next[8*e+b] = slot_data[next_macro][2'(first_slot + 2'(e))][8*b +: 8];
        end
      end
      for (int t = 0; t < WINDOW; t++) begin
        window_prev_in[lane][t] = stream_prev[int'(offset) + t];
        window_next_in[lane][t] = stream_next[int'(offset) + t];
      end
    end
  end

  ids_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_prev <= window_prev_in;
    window_next <= window_next_in;
  end

  // candidate validity at load

  logic [P:0] candidate_valid;
  logic [4:0] dy_magnitude;

  assign dy_magnitude = (row_index >= 5'd8) ? row_index - 5'd8 : 5'd8 - row_index;

  always_comb begin
    for (int i = 0; i <= P; i++) begin
      logic signed [9:0] dx;
      logic [9:0]        dx_magnitude;
      dx = 10'(signed'({2'b00, step_position})) + 10'(i) - 10'(RANGE);
      dx_magnitude = (dx < 0) ? 10'(-dx) : 10'(dx);
      candidate_valid[i] = (11'(dx_magnitude) <= current_left) && (11'(dx_magnitude) <= current_right) && (10'(dy_magnitude) <= current_top) && (10'(dy_magnitude) <= current_bottom);
    end
  end

  // pipeline tags, stages 1 to 4

  logic [4:1]      stage_valid;
  logic [4:1]      stage_first;
  logic [4:1]      stage_last;
  logic [4:1]      stage_field_last;
  logic [4:1][4:0] stage_step;
  logic [4:1][4:0] stage_row;
  logic [4:1][P:0] stage_candidate_valid;
  logic [4:1]      stage_column;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], load};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:1], (row_index == 5'd0) && (step == 5'd0)};
    stage_last <= {stage_last[3:1], move};
    stage_field_last <= {stage_field_last[3:1], move && (successor_row == rows)};
    stage_step <= {stage_step[3:1], step};
    stage_row <= {stage_row[3:1], row_index};
    stage_candidate_valid <= {stage_candidate_valid[3:1], candidate_valid};
  end

  assign stage_column = stage_valid & {stage_step[4] == 5'(LAST_STEP), stage_step[3] == 5'(LAST_STEP), stage_step[2] == 5'(LAST_STEP), stage_step[1] == 5'(LAST_STEP)};

  // candidate units; unit P scores dx = +RANGE from the last step of each row

  logic [3:0] unit_clock;
  logic [3:0] column_clock;
  logic [P:0][12:0] unit_sad;

  for (genvar k = 0; k < 4; k++) begin : g_stage_gate
    ids_clock_gate u_unit_gate (
      .clk     (clk),
      .enable  (stage_valid[k+1]),
      .scan_en (scan_en),
      .gclk    (unit_clock[k])
    );

    ids_clock_gate u_column_gate (
      .clk     (clk),
      .enable  (stage_column[k+1]),
      .scan_en (scan_en),
      .gclk    (column_clock[k])
    );
  end

  for (genvar i = 0; i <= P; i++) begin : g_unit
    logic [31:0][7:0] pixel_prev;
    logic [31:0][7:0] pixel_next;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int u = 0; u < 8; u++) begin
          pixel_prev[8*lane+u] = window_prev[lane][i+7-u];
          pixel_next[8*lane+u] = window_next[lane][i+u];
        end
      end
    end

    ids_lane_matcher_unit u_unit (
      .clk_difference (i == P ? column_clock[0] : unit_clock[0]),
      .clk_partial    (i == P ? column_clock[1] : unit_clock[1]),
      .clk_pair       (i == P ? column_clock[2] : unit_clock[2]),
      .clk_total      (i == P ? column_clock[3] : unit_clock[3]),
      .pixel_prev     (pixel_prev),
      .pixel_next     (pixel_next),
      .sad            (unit_sad[i])
    );
  end

  // stage 5: distances alongside the sums

  logic            score_valid;
  logic            score_first;
  logic            score_last;
  logic            score_field_last;
  logic            score_column;
  logic [4:0]      score_row;
  logic [P:0]      score_candidate_valid;
  logic [P-1:0][6:0] score_distance;
  logic [P-1:0][7:0] score_dx;
  logic [6:0]      score_column_distance;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      score_valid <= 1'b0;
      score_column <= 1'b0;
    end else begin
      score_valid <= stage_valid[4];
      score_column <= stage_column[4];
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] magnitude_dy;
    magnitude_dy = (stage_row[4] >= 5'd8) ? stage_row[4] - 5'd8 : 5'd8 - stage_row[4];
    score_first <= stage_first[4];
    score_last <= stage_last[4];
    score_field_last <= stage_field_last[4];
    score_row <= stage_row[4];
    score_candidate_valid <= stage_candidate_valid[4];
    score_column_distance <= 7'(RANGE) + 7'(magnitude_dy);
    for (int i = 0; i < P; i++) begin
      logic signed [8:0] dx;
      dx = 9'(signed'({1'b0, 8'(stage_step[4]) * 8'(P)})) + 9'(i) - 9'(RANGE);
      score_dx[i] <= dx[7:0];
      score_distance[i] <= 7'((dx < 0) ? -dx : dx) + 7'(magnitude_dy);
    end
  end

  // minimum with index; the lower unit wins ties, so scan order holds within a step

  candidate_t [P-1:0] tree_input;
  candidate_t [P-1:0] tree [LEVELS];
  logic [LEVELS-1:0]       tree_valid;
  logic [LEVELS-1:0]       tree_first;
  logic [LEVELS-1:0]       tree_last;
  logic [LEVELS-1:0]       tree_field_last;
  logic [LEVELS-1:0][4:0]  tree_row;

  always_comb begin
    for (int i = 0; i < P; i++) begin
      tree_input[i].valid = score_candidate_valid[i];
      tree_input[i].key = {unit_sad[i], score_distance[i]};
      tree_input[i].dx = score_dx[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tree_valid <= '0;
    end else begin
      for (int l = 0; l < LEVELS; l++) begin
        tree_valid[l] <= (l == 0) ? score_valid : tree_valid[(l == 0) ? 0 : l - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEVELS; l++) begin
      candidate_t [P-1:0] source;
      source = (l == 0) ? tree_input : tree[(l == 0) ? 0 : l - 1];
      tree_first[l] <= (l == 0) ? score_first : tree_first[(l == 0) ? 0 : l - 1];
      tree_last[l] <= (l == 0) ? score_last : tree_last[(l == 0) ? 0 : l - 1];
      tree_field_last[l] <= (l == 0) ? score_field_last : tree_field_last[(l == 0) ? 0 : l - 1];
      tree_row[l] <= (l == 0) ? score_row : tree_row[(l == 0) ? 0 : l - 1];
      for (int e = 0; e < P; e++) begin
        if (2 * e + 1 < entries_at(l)) begin
          tree[l][e] <= pick(source[2*e], source[2*e+1]);
        end else if (2 * e < entries_at(l)) begin
          tree[l][e] <= source[2*e];
        end else begin
          tree[l][e] <= '0;
        end
      end
    end
  end

  // running best; the only one-cycle loop

  candidate_t best_candidate;
  logic [19:0] best_key;
  logic [7:0]  best_dx;
  logic       best_valid;
  logic [4:0] best_row;
  logic       best_take;
  logic       best_step_valid;
  logic       best_first;

  assign best_candidate = tree[LEVELS-1][0];
  assign best_step_valid = tree_valid[LEVELS-1];
  assign best_first = tree_first[LEVELS-1];
  assign best_take = best_step_valid && best_candidate.valid && (best_first || !best_valid || (best_candidate.key < best_key));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
    end else if (best_step_valid && best_first) begin
      best_valid <= best_candidate.valid;
    end else if (best_take) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (best_take) begin
      best_key <= best_candidate.key;
      best_dx <= best_candidate.dx;
      best_row <= tree_row[LEVELS-1];
    end
  end

  // running best of the dx = +RANGE column, kept apart because it follows every row in scan order

  logic        column_take;
  logic        column_best_valid;
  logic [19:0] column_best_key;
  logic [4:0]  column_best_row;

  assign column_take = score_column && score_candidate_valid[P] && ((score_row == 5'd0) || !column_best_valid || ({unit_sad[P], score_column_distance} < column_best_key));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      column_best_valid <= 1'b0;
    end else if (score_column && (score_row == 5'd0)) begin
      column_best_valid <= score_candidate_valid[P];
    end else if (column_take) begin
      column_best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_take) begin
      column_best_key <= {unit_sad[P], score_column_distance};
      column_best_row <= score_row;
    end
  end

  // block result; the row pass wins a tie with the column

  logic merge;
  logic merge_field_last;
  logic use_column;
  logic column_poor;
  logic row_poor;
  logic done_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      merge <= 1'b0;
      merge_field_last <= 1'b0;
    end else begin
      merge <= best_step_valid && tree_last[LEVELS-1];
      merge_field_last <= best_step_valid && tree_last[LEVELS-1] && tree_field_last[LEVELS-1];
    end
  end

  assign use_column = column_best_valid && (!best_valid || (column_best_key < best_key));
  assign column_poor = column_best_key[19:7] > job_poor_sad;
  assign row_poor = best_key[19:7] > job_poor_sad;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      vec_valid <= 1'b0;
      search_len_valid <= 1'b0;
      done_pending <= 1'b0;
      search_done <= 1'b0;
    end else begin
      vec_valid <= merge;
      search_len_valid <= merge;
      done_pending <= merge && merge_field_last;
      search_done <= done_pending;
    end
  end

  // block timing from the first window read

  logic [11:0] cycle_count;
  logic [11:0] stamp_current;
  logic [11:0] stamp_successor;
  logic [11:0] stamp_block;
  logic        stamp_current_set;
  logic        stamp_successor_set;
  logic        read_current;
  logic        read_successor;

  assign read_current = |(first_read & ~first_read_successor);
  assign read_successor = |(first_read & first_read_successor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 12'd0;
    end else begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stamp_current_set <= 1'b0;
      stamp_successor_set <= 1'b0;
    end else if (move) begin
      stamp_current_set <= stamp_successor_set || read_successor;
      stamp_successor_set <= 1'b0;
    end else begin
      if (read_current) begin
        stamp_current_set <= 1'b1;
      end
      if (read_successor) begin
        stamp_successor_set <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stamp_block <= stamp_current;
      stamp_current <= stamp_successor_set ? stamp_successor : cycle_count;
    end else if (read_current && !stamp_current_set) begin
      stamp_current <= cycle_count;
    end
    if (!move && read_successor && !stamp_successor_set) begin
      stamp_successor <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      vec_dx <= use_column ? 8'(RANGE) : best_dx;
      vec_dy <= use_column ? column_best_row - 5'd8 : best_row - 5'd8;
      vec_poor <= use_column ? column_poor : row_poor;
      search_len <= cycle_count + 12'd1 - stamp_block;
    end
  end

endmodule
