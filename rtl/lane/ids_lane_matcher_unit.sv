module ids_lane_matcher_unit (
  input  logic             clk_difference,
  input  logic             clk_partial,
  input  logic             clk_pair,
  input  logic             clk_total,
  input  logic [31:0][7:0] pixel_prev,
  input  logic [31:0][7:0] pixel_next,
  output logic [12:0]      sad
);

  logic [31:0][7:0] difference;
  logic [7:0][9:0]  partial;
  logic [1:0][11:0] pair;

  // absolute differences
  always_ff @(posedge clk_difference) begin
    for (int n = 0; n < 32; n++) begin
      if (pixel_prev[n] >= pixel_next[n]) begin
        difference[n] <= pixel_prev[n] - pixel_next[n];
      end else begin
        difference[n] <= pixel_next[n] - pixel_prev[n];
      end
    end
  end

  // sums of four
  always_ff @(posedge clk_partial) begin
    for (int n = 0; n < 8; n++) begin
      partial[n] <= 10'(difference[4*n]) + 10'(difference[4*n+1]) + 10'(difference[4*n+2]) + 10'(difference[4*n+3]);
    end
  end

  // sums of sixteen
  always_ff @(posedge clk_pair) begin
    for (int n = 0; n < 2; n++) begin
      pair[n] <= 12'(partial[4*n]) + 12'(partial[4*n+1]) + 12'(partial[4*n+2]) + 12'(partial[4*n+3]);
    end
  end

  always_ff @(posedge clk_total) begin
    sad <= 13'(pair[0]) + 13'(pair[1]);
  end

endmodule
