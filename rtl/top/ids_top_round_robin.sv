module ids_top_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [7:0] request,
  output logic [7:0] grant,
  output logic [2:0] grant_index
);

  logic [2:0] last;
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] candidates;

  // lanes after the last grant first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      after_last[i] = 3'(i) > last;
    end
  end

  assign masked = request & after_last;
  assign candidates = (masked != 8'd0) ? masked : request;
  assign grant = candidates & (~candidates + 8'd1);

  always_comb begin
    grant_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        grant_index = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last <= 3'd7;
    end else if (request != 8'd0) begin
      last <= grant_index;
    end
  end

endmodule
