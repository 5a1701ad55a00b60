module ids_lane_control (
  input  logic        clk,
  input  logic        rst_n,

  // capture side
  input  logic        field_start,
  input  logic [1:0]  field_buffer,
  input  logic [3:0]  buffer_complete,
  input  logic [31:0] buffer_sequence,
  input  logic [3:0]  buffer_parity,

  // failure sources
  input  logic        flush,
  input  logic        vin_clear,

  // job
  input  logic        tile_done,
  input  logic [27:0] tile_base0,
  input  logic [27:0] tile_base1,
  output logic        job_start,
  output logic        job_abort,
  output logic [1:0]  job_buf_prev,
  output logic [1:0]  job_buf_cur,
  output logic [1:0]  job_buf_next,
  output logic        job_parity,
  output logic [27:0] job_tile_base,

  // status
  output logic        field_start_late,
  output logic        busy,
  output logic        tile,
  output logic        last_failed,
  output logic [7:0]  fields_completed,
  output logic [7:0]  fields_failed
);

  logic [2:0]  start_delay;
  logic [1:0]  starts_seen;
  logic        start_counted;
  logic [1:0]  new_buffer_late;
  logic        running_at_start;
  logic [1:0]  new_buffer;
  logic        overrun;
  logic        abort_now;
  logic        finish_now;
  logic [1:0]  check_prev;
  logic [1:0]  check_cur;
  logic [1:0]  check_next;
  logic [7:0]  sequence_prev;
  logic [7:0]  sequence_cur;
  logic [7:0]  sequence_next;
  logic        set_ready;
  logic        launch;
  logic        refuse;

  assign new_buffer = field_buffer;
  assign overrun = field_start && ((new_buffer == job_buf_prev) || (new_buffer == job_buf_cur) || (new_buffer == job_buf_next));
  assign finish_now = busy && tile_done;
  assign abort_now = busy && !tile_done && (overrun || flush || vin_clear);
  assign field_start_late = start_delay[0];

  // working set check for field n = s - 2, three cycles after the field start of s
  assign check_prev = new_buffer_late - 2'd3;
  assign check_cur = new_buffer_late - 2'd2;
  assign check_next = new_buffer_late - 2'd1;
  assign sequence_prev = buffer_sequence[8 * check_prev +: 8];
  assign sequence_cur = buffer_sequence[8 * check_cur +: 8];
  assign sequence_next = buffer_sequence[8 * check_next +: 8];
  assign set_ready = buffer_complete[check_prev] && buffer_complete[check_cur] && buffer_complete[check_next]
                     && (sequence_cur == sequence_prev + 8'd1) && (sequence_next == sequence_cur + 8'd1)
                     && (buffer_parity[check_prev] != buffer_parity[check_cur])
                     && (buffer_parity[check_next] != buffer_parity[check_cur]);
  assign launch = start_delay[2] && start_counted && set_ready && !running_at_start && !busy && !flush && !vin_clear;
  assign refuse = start_delay[2] && start_counted && !launch;

  assign job_tile_base = tile ? tile_base0 : tile_base1;

  always_ff @(posedge clk) begin
    if (field_start) begin
      new_buffer_late <= field_buffer;
    end
    if (launch) begin
      job_buf_prev <= check_prev;
      job_buf_cur <= check_cur;
      job_buf_next <= check_next;
      job_parity <= buffer_parity[check_cur];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
      starts_seen <= '0;
      start_counted <= 1'b0;
      running_at_start <= 1'b0;
      job_start <= 1'b0;
      job_abort <= 1'b0;
      busy <= 1'b0;
      tile <= 1'b0;
      last_failed <= 1'b0;
      fields_completed <= '0;
      fields_failed <= '0;
    end else begin
      start_delay <= {start_delay[1:0], field_start};
      job_start <= launch;
      job_abort <= abort_now;

      // the first two field starts after reset have no field n = s - 2 and count nothing
      if (field_start) begin
        running_at_start <= busy && !tile_done;
        start_counted <= starts_seen == 2'd2;
        if (starts_seen != 2'd2) begin
          starts_seen <= starts_seen + 2'd1;
        end
      end

      if (finish_now || abort_now) begin
        busy <= 1'b0;
      end else if (launch) begin
        busy <= 1'b1;
      end

      if (finish_now) begin
        tile <= !tile;
        fields_completed <= fields_completed + 8'd1;
      end

      if (abort_now || refuse) begin
        last_failed <= 1'b1;
      end else if (finish_now) begin
        last_failed <= 1'b0;
      end

      fields_failed <= fields_failed + {7'd0, abort_now} + {7'd0, refuse};
    end
  end

endmodule
