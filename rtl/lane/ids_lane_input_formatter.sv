module ids_lane_input_formatter #(
  parameter int MAX_WIDTH = 1920,
  parameter int MAX_LINES = 540
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [19:0] vin_data,
  output logic        push,
  output logic [63:0] push_data,
  input  logic        push_dropped,
  input  logic        partner_clear
);

  // trs alignment
  logic [19:0] stage1;
  logic [19:0] stage2;
  logic [19:0] stage3;
  logic        tag1;
  logic        tag2;
  logic        tag3;
  logic        trs_found;
  logic        xyz_field;
  logic        xyz_vblank;
  logic        xyz_eav;

  // raster state
  logic        in_line;
  logic        capturing;
  logic        field_pending;
  logic        field_known;
  logic        last_field;
  logic        field_parity;
  logic [9:0]  line_count;
  logic [10:0] pixel_count;
  logic        first_pixel;
  logic        overflow;
  logic        send_line_end;
  logic        send_field;

  // word packing
  logic [19:0] pixel0;
  logic [19:0] pixel1;
  logic [1:0]  word_count;
  logic        word_line_start;

  logic        pixel_valid;
  logic        line_stop;
  logic        field_start;
  logic        line_begin;
  logic        overflow_now;
  logic        field_sent;
  logic        push_next;
  logic [63:0] push_data_next;
  logic        line_end_sent;

  assign trs_found = (stage3[19:10] == 10'h3FF) && (stage2[19:10] == 10'h000) && (stage1[19:10] == 10'h000);
  assign xyz_field = vin_data[18];
  assign xyz_vblank = vin_data[17];
  assign xyz_eav = vin_data[16];

  assign field_start = trs_found && !xyz_eav && !xyz_vblank && (field_pending || (field_known && (xyz_field != last_field)));
  assign line_begin = trs_found && !xyz_eav && !xyz_vblank && enable && (field_start || capturing) && (field_start || (line_count < 10'(MAX_LINES)));
  assign line_stop = in_line && (trs_found || !enable);
  assign pixel_valid = tag3 && in_line && enable && !trs_found && (pixel_count < 11'(MAX_WIDTH));
  assign overflow_now = overflow || push_dropped;
  assign field_sent = push_next && !line_end_sent && (push_data_next[63:62] == 2'b10);

  always_ff @(posedge clk) begin
    stage1 <= vin_data;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag1 <= 1'b0;
      tag2 <= 1'b0;
      tag3 <= 1'b0;
    end else begin
      tag1 <= in_line && !trs_found;
      tag2 <= tag1 && !trs_found;
      tag3 <= tag2 && !trs_found;
    end
  end

  // raster decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      capturing <= 1'b0;
      field_pending <= 1'b0;
      field_known <= 1'b0;
      last_field <= 1'b0;
      field_parity <= 1'b0;
      line_count <= '0;
      pixel_count <= '0;
      first_pixel <= 1'b0;
    end else begin
      if (!enable) begin
        capturing <= 1'b0;
        in_line <= 1'b0;
      end

      if (trs_found) begin
        in_line <= 1'b0;
        field_known <= 1'b1;
        last_field <= xyz_field;
        if (xyz_vblank || (field_known && (xyz_field != last_field))) begin
          field_pending <= 1'b1;
        end
      end

      if (field_start) begin
        field_pending <= 1'b0;
        capturing <= enable;
        field_parity <= xyz_field;
        line_count <= '0;
      end

      if (line_begin) begin
        in_line <= 1'b1;
        first_pixel <= 1'b1;
        pixel_count <= '0;
        if (field_start) begin
          line_count <= 10'd1;
        end else begin
          line_count <= line_count + 10'd1;
        end
      end

      if (pixel_valid) begin
        first_pixel <= 1'b0;
        pixel_count <= pixel_count + 11'd1;
      end
    end
  end

  // packing and markers
  always_comb begin
    push_next = 1'b0;
    push_data_next = '0;
    line_end_sent = 1'b0;
    if (pixel_valid && (word_count == 2'd2)) begin
      push_next = 1'b1;
      push_data_next = {1'b0, word_line_start, 2'd3, stage3, pixel1, pixel0};
    end else if (line_stop && (word_count == 2'd2)) begin
      push_next = 1'b1;
      push_data_next = {1'b0, word_line_start, 2'd2, 20'd0, pixel1, pixel0};
    end else if (line_stop && (word_count == 2'd1)) begin
      push_next = 1'b1;
      push_data_next = {1'b0, word_line_start, 2'd1, 40'd0, pixel0};
    end else if (send_line_end) begin
      push_next = 1'b1;
      push_data_next = {2'b11, 61'd0, overflow_now};
      line_end_sent = 1'b1;
    end else if (send_field) begin
      push_next = 1'b1;
      push_data_next = {2'b10, 61'd0, field_parity};
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && (word_count == 2'd0)) begin
      pixel0 <= stage3;
      word_line_start <= first_pixel;
    end
    if (pixel_valid && (word_count == 2'd1)) begin
      pixel1 <= stage3;
    end
    push_data <= push_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      push <= 1'b0;
      overflow <= 1'b0;
      send_line_end <= 1'b0;
      send_field <= 1'b0;
    end else begin
      push <= push_next;

      if (line_stop || line_begin) begin
        word_count <= '0;
      end else if (pixel_valid) begin
        if (word_count == 2'd2) begin
          word_count <= '0;
        end else begin
          word_count <= word_count + 2'd1;
        end
      end

      if (line_stop) begin
        send_line_end <= 1'b1;
      end else if (line_end_sent) begin
        send_line_end <= 1'b0;
      end

      if (field_start && enable) begin
        send_field <= 1'b1;
      end else if (field_sent) begin
        send_field <= 1'b0;
      end

      // a dropped word fails the line through the next line-end marker. A field-start marker
      // ends the flag too, since words lost before it belong to the field before; a FIFO
      // cleared by rst_core_n takes the dropped word with it, so the flag goes as well.
      if (line_end_sent || field_sent || partner_clear) begin
        overflow <= 1'b0;
      end else if (push_dropped) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
