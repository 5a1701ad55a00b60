module ids_rf2_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;

  assign write_enable = wen & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
