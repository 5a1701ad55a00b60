module ids_top_return_buffer (
  input  logic              fab_clk,
  input  logic              core_clk,
  input  logic              scan_mode,
  input  logic [3:0]        write_enable,
  input  logic [6:0]        write_address,
  input  logic [127:0]      write_data,
  input  logic [3:0]        read_enable,
  input  logic [6:0]        read_address,
  output logic [3:0][127:0] read_data
);

  // bank b holds the regions of lanes 2b (words 0 to 63) and 2b+1 (64 to 127)
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      ids_rf2_128x64 u_macro (
        .wclk      (fab_clk),
        .rclk      (core_clk),
        .scan_mode (scan_mode),
        .wen       (write_enable[b]),
        .waddr     (write_address),
        .wdata     (write_data[64*h +: 64]),
        .ren       (read_enable[b]),
        .raddr     (read_address),
        .rdata     (read_data[b][64*h +: 64])
      );
    end
  end

endmodule
