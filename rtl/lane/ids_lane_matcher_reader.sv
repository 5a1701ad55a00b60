module ids_lane_matcher_reader #(
  parameter int PARALLEL_CANDIDATES = 4,
  parameter bit FIELD = 1'b0,
  parameter int PHASE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       current_ready,
  input  logic [2:0] current_row_mod6,
  input  logic [4:0] current_slot,
  input  logic       successor_ready,
  input  logic [2:0] successor_row_mod6,
  input  logic [4:0] successor_slot,
  input  logic       block_move,
  input  logic       consume,
  input  logic [1:0] consume_words,
  input  logic       grant,
  output logic       request,
  output logic [6:0] address,
  output logic [2:0] landed,
  output logic       write_enable,
  output logic [1:0] write_slot,
  output logic       first_read,
  output logic       first_read_successor
);

  localparam int LAST_WORD = 4 * PARALLEL_CANDIDATES;
  localparam int LAST_ROW = 16;

  typedef enum logic [1:0] {
    WAIT_CURRENT,
    READING,
    WAIT_SUCCESSOR
  } mode_t;

  mode_t      mode;
  logic [4:0] row_index;
  logic [4:0] word_index;
  logic [4:0] slot;
  logic [4:0] slot_start;
  logic [2:0] row_mod6;
  logic [2:0] line_row;
  logic [1:0] write_pointer;
  logic [2:0] ahead;
  logic       inflight;
  logic       in_successor;
  logic       enter_current;
  logic       enter_successor;
  logic [2:0] consumed;

  // line row of this macro's line for a search row, as (line div 4) mod 6
  function automatic logic [2:0] line_row_of(input logic [2:0] block_row_mod6, input logic [4:0] row);
    int delta;
    int sum;
    if (FIELD) begin
      delta = int'(row) - 8 + ((PHASE - int'(row)) & 3);
    end else begin
      delta = 8 - int'(row) + ((PHASE + int'(row)) & 3);
    end
    sum = int'(block_row_mod6) + ((delta + 8) >> 2) + 4;
    if (sum >= 12) begin
      sum = sum - 12;
    end else if (sum >= 6) begin
      sum = sum - 6;
    end
    return 3'(sum);
  endfunction

  function automatic logic [6:0] word_address(input logic [2:0] row, input logic [4:0] column_slot);
    return 7'(row * 7'd21) + 7'(column_slot);
  endfunction

  function automatic logic [4:0] slot_step(input logic [4:0] value);
    if (FIELD) begin
      return (value == 5'd20) ? 5'd0 : value + 5'd1;
    end else begin
      return (value == 5'd0) ? 5'd20 : value - 5'd1;
    end
  endfunction

  assign request = (mode == READING) && (ahead < 3'd4);
  assign landed = ahead - 3'(inflight);
  assign write_enable = inflight;
  assign enter_current = (mode == WAIT_CURRENT) && current_ready;
  assign enter_successor = (mode == WAIT_SUCCESSOR) && successor_ready;
  assign consumed = consume ? 3'(consume_words) : 3'd0;
  assign first_read = grant && (row_index == 5'd0) && (word_index == 5'd0);
  assign first_read_successor = in_successor;

  // mode and counts
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      mode <= WAIT_CURRENT;
      ahead <= 3'd0;
      inflight <= 1'b0;
      write_pointer <= 2'd0;
      in_successor <= 1'b0;
    end else begin
      ahead <= ahead + 3'(grant) - consumed;
      inflight <= grant;
      if (grant) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (enter_current || enter_successor) begin
        mode <= READING;
      end else if (grant && (word_index == 5'(LAST_WORD)) && (row_index == 5'(LAST_ROW))) begin
        mode <= block_move ? WAIT_CURRENT : WAIT_SUCCESSOR;
      end else if (block_move && (mode == WAIT_SUCCESSOR)) begin
        mode <= WAIT_CURRENT;
      end
      if (block_move) begin
        in_successor <= 1'b0;
      end else if (enter_successor) begin
        in_successor <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      write_slot <= write_pointer;
    end
  end

  // read position
  always_ff @(posedge clk) begin
    if (enter_current) begin
      row_index <= 5'd0;
      word_index <= 5'd0;
      slot <= current_slot;
      slot_start <= current_slot;
      row_mod6 <= current_row_mod6;
      line_row <= line_row_of(current_row_mod6, 5'd0);
      address <= word_address(line_row_of(current_row_mod6, 5'd0), current_slot);
    end else if (enter_successor) begin
      row_index <= 5'd0;
      word_index <= 5'd0;
      slot <= successor_slot;
      slot_start <= successor_slot;
      row_mod6 <= successor_row_mod6;
      line_row <= line_row_of(successor_row_mod6, 5'd0);
      address <= word_address(line_row_of(successor_row_mod6, 5'd0), successor_slot);
    end else if (grant) begin
      if (word_index == 5'(LAST_WORD)) begin
        word_index <= 5'd0;
        slot <= slot_start;
        row_index <= row_index + 5'd1;
        line_row <= line_row_of(row_mod6, row_index + 5'd1);
        address <= word_address(line_row_of(row_mod6, row_index + 5'd1), slot_start);
      end else begin
        word_index <= word_index + 5'd1;
        slot <= slot_step(slot);
        address <= word_address(line_row, slot_step(slot));
      end
    end
  end

endmodule
