module ids_lane_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             clear,
  input  logic [7:0]       search_request,
  input  logic [7:0][6:0]  search_address,
  output logic [7:0]       search_grant,
  output logic [7:0][63:0] search_data,
  input  logic             fill_valid,
  input  logic             fill_field,
  input  logic             fill_half,
  input  logic [6:0]       fill_address,
  input  logic [127:0]     fill_data,
  output logic             fill_busy,
  input  logic             interp_open,
  input  logic [7:0]       load_columns,
  input  logic             wi_rd_valid,
  output logic             wi_rd_ready,
  input  logic             wi_rd_field,
  input  logic [9:0]       wi_rd_line,
  input  logic [7:0]       wi_rd_word,
  output logic             wi_rd_rvalid,
  output logic [63:0]      wi_rd_data
);

  function automatic logic [2:0] mod6(input logic [7:0] value);
    logic [7:0] rest;
    rest = value;
    for (int k = 5; k >= 0; k--) begin
      if (rest >= 8'(6 << k)) begin
        rest = rest - 8'(6 << k);
      end
    end
    return rest[2:0];
  endfunction

  function automatic logic [4:0] mod21(input logic [7:0] value);
    logic [7:0] rest;
    rest = value;
    for (int k = 3; k >= 0; k--) begin
      if (rest >= 8'(21 << k)) begin
        rest = rest - 8'(21 << k);
      end
    end
    return rest[4:0];
  endfunction

  // refill beat held for one cycle behind a search read

  logic         pending_valid;
  logic         pending_field;
  logic         pending_half;
  logic [6:0]   pending_address;
  logic [127:0] pending_data;
  logic [7:0]   pending_hit;
  logic [7:0]   fill_hit;
  logic         fill_blocked;
  logic         fill_write;
  logic [7:0]   write;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      pending_hit[m] = pending_valid && (pending_field == (m >= 4)) && (pending_half == m[1]);
      fill_hit[m] = fill_valid && (fill_field == (m >= 4)) && (fill_half == m[1]);
    end
  end

  assign search_grant = search_request & ~pending_hit;
  assign fill_blocked = |(fill_hit & (search_grant | pending_hit));
  assign fill_write = fill_valid && !fill_blocked;
  assign write = pending_hit | (fill_write ? fill_hit : 8'd0);
  assign fill_busy = pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= fill_valid && fill_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_blocked) begin
      pending_field <= fill_field;
      pending_half <= fill_half;
      pending_address <= fill_address;
      pending_data <= fill_data;
    end
  end

  // interpolator reads, lowest priority

  logic        request_valid;
  logic        request_field;
  logic [9:0]  request_line;
  logic [7:0]  request_word;
  logic        address_valid;
  logic [2:0]  interp_macro;
  logic [6:0]  interp_address;
  logic [7:0]  interp_word;
  logic        interp_issue;
  logic        interp_pending;
  logic [2:0]  interp_pending_macro;
  logic [7:0]  macro_select;

  assign wi_rd_ready = !request_valid;
  assign macro_select = 8'd1 << interp_macro;
  assign interp_issue = address_valid && interp_open && (interp_word < load_columns) && !(|(macro_select & (search_grant | write)));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_valid <= 1'b0;
      address_valid <= 1'b0;
      interp_pending <= 1'b0;
      wi_rd_rvalid <= 1'b0;
    end else begin
      if (wi_rd_valid && wi_rd_ready) begin
        request_valid <= 1'b1;
      end else if (request_valid && !address_valid) begin
        request_valid <= 1'b0;
      end
      if (request_valid && !address_valid) begin
        address_valid <= 1'b1;
      end else if (interp_issue) begin
        address_valid <= 1'b0;
      end
      interp_pending <= interp_issue;
      wi_rd_rvalid <= interp_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (wi_rd_valid && wi_rd_ready) begin
      request_field <= wi_rd_field;
      request_line <= wi_rd_line;
      request_word <= wi_rd_word;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !address_valid) begin
      interp_macro <= {request_field, request_line[1:0]};
      interp_address <= 7'(mod6(request_line[9:2]) * 7'd21) + 7'(mod21(request_word));
      interp_word <= request_word;
    end
    if (interp_issue) begin
      interp_pending_macro <= interp_macro;
    end
    if (interp_pending) begin
      wi_rd_data <= search_data[interp_pending_macro];
    end
  end

  // macros: field 4 f + line phase

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        enable;
    logic [6:0]  address;
    logic [63:0] write_data;

    assign enable = search_grant[m] || write[m] || (interp_issue && (interp_macro == 3'(m)));

    always_comb begin
      if (pending_hit[m]) begin
        address = pending_address;
        write_data = pending_data[64*(m%2) +: 64];
      end else if (write[m]) begin
        address = fill_address;
        write_data = fill_data[64*(m%2) +: 64];
      end else if (search_grant[m]) begin
        address = search_address[m];
        write_data = fill_data[64*(m%2) +: 64];
      end else begin
        address = interp_address;
        write_data = fill_data[64*(m%2) +: 64];
      end
    end

    ids_sram_128x64 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (enable),
      .we        (write[m]),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (search_data[m])
    );
  end

endmodule
