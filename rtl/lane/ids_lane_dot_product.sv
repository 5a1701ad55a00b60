module ids_lane_dot_product #(
  parameter int TAPS = 8,
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 in_valid,
  input  logic [TAPS*10-1:0]   in_samples,
  input  logic [TAPS*8-1:0]    in_coefs,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [9:0]           out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LEVELS = $clog2(TAPS);
  localparam int PRODUCT_WIDTH = 19;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + LEVELS;
  localparam int LATENCY = LEVELS + 4;

  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  // valid and tag alongside the arithmetic
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  // input registers
  logic [9:0]        sample [TAPS];
  logic signed [7:0] coef   [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      sample[tap] <= in_samples[10*tap +: 10];
      coef[tap] <= in_coefs[8*tap +: 8];
    end
  end

  // half products on the coefficient nibbles
  logic [13:0]        low_product  [TAPS];
  logic signed [14:0] high_product [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      low_product[tap] <= sample[tap] * coef[tap][3:0];
      high_product[tap] <= $signed({1'b0, sample[tap]}) * $signed(coef[tap][7:4]);
    end
  end

  // full products
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] <= (PRODUCT_WIDTH'(high_product[tap]) <<< 4) + $signed({5'b0, low_product[tap]});
    end
  end

  // pairwise sum tree, one level a stage
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic signed [PRODUCT_WIDTH+level-1:0] sum [TAPS >> level];

    if (level == 0) begin : g_leaf
      always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
          sum[tap] = product[tap];
        end
      end
    end else begin : g_node
      always_ff @(posedge clk) begin
        for (int pair = 0; pair < (TAPS >> level); pair++) begin
          sum[pair] <= (PRODUCT_WIDTH+level)'(g_level[level-1].sum[2*pair])
                     + (PRODUCT_WIDTH+level)'(g_level[level-1].sum[2*pair+1]);
        end
      end
    end
  end

  // round, shift and clip
  logic signed [SUM_WIDTH-1:0] shifted;

  assign shifted = (g_level[LEVELS].sum[0] + SUM_WIDTH'(32)) >>> 6;

  always_ff @(posedge clk) begin
    if (shifted < 0) begin
      out_value <= 10'd0;
    end else if (shifted > 1023) begin
      out_value <= 10'd1023;
    end else begin
      out_value <= shifted[9:0];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
