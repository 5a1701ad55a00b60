module fakeram7_128x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [6:0]    addr_in,
  input  wire [63:0]   wd_in,
  output reg  [63:0]   rd_out
);

  reg [63:0] mem [0:127];

  // a write leaves the read port undefined until the next read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
