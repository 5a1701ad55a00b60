module ids_top_pointer_receive #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] decoded;

  ids_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_sync)
  );

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      decoded[i] = ^(gray_sync >> i);
    end
  end

  // one stage more, held at zero while the sending domain is in reset, so a
  // pointer caught half cleared is never used
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      binary <= '0;
    end else begin
      binary <= decoded;
    end
  end

endmodule
