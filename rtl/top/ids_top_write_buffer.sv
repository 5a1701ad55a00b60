module ids_top_write_buffer (
  input  logic              core_clk,
  input  logic              fab_clk,
  input  logic              scan_mode,
  input  logic [1:0]        write_enable,
  input  logic [6:0]        write_address,
  input  logic [127:0]      write_data,
  input  logic [1:0]        read_enable,
  input  logic [6:0]        read_address,
  output logic [1:0][127:0] read_data
);

  // bank b holds the 32-beat regions of lanes 4b to 4b+3
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      ids_rf2_128x64 u_macro (
        .wclk      (core_clk),
        .rclk      (fab_clk),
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
