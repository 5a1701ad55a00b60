module ids_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic meta_n;
  logic hold_n;

  // the asynchronous clear is blocked in shift, so both flops stay plain scan flops
  assign clear_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  assign rst_out_n = hold_n | scan_mode;

endmodule
