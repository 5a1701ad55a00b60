module ids_tb_case #(
  parameter int RECORDS = 16384
);

  // info.hex indices
  localparam int INFO_IN_WIDTH = 1;
  localparam int INFO_IN_LINES = 2;
  localparam int INFO_OUT_WIDTH = 3;
  localparam int INFO_OUT_LINES = 4;
  localparam int INFO_REGS = 5;
  localparam int INFO_WORDS = 6;
  localparam int INFO_LINE_TOTAL = 7;
  localparam int INFO_VBLANK = 8;
  localparam int INFO_FIELDS = 9;
  localparam int INFO_RING_PER_FIELD = 10;
  localparam int INFO_RING_YC = 11;
  localparam int INFO_REBUILDS = 12;
  localparam int INFO_FIRST_REBUILT = 13;
  localparam int INFO_TILE_PER_REBUILD = 15;
  localparam int INFO_STATUS = 17;
  localparam int INFO_FIELD_INFO = 18;
  localparam int INFO_FIRST_TILE = 19;
  localparam int INFO_FIRST_PARITY = 20;
  localparam int INFO_STREAM_WIDTH = 21;
  localparam int INFO_STREAM_LINES = 22;

  string folder;
  logic [31:0] info [32];
  logic [39:0] regs [256];
  logic [191:0] ring [RECORDS];
  logic [191:0] tile [RECORDS];

  logic [15:0] ring_base;
  logic [27:0] tile_base [2];

  task automatic load(input string name, input int parallel);
    folder = {"tests/cases/", name};
    foreach (info[index]) info[index] = '0;
    $readmemh({folder, "/info.hex"}, info);
    if (info[0] != 32'd1) begin
      $display("BENCH FAIL case %s: info.hex format %0d, expected 1", name, info[0]);
      $finish;
    end
    $readmemh({folder, "/regs.hex"}, regs, 0, info[INFO_REGS] - 1);
    $readmemh({folder, "/ring.hex"}, ring, 0, info[INFO_FIELDS] * info[INFO_RING_PER_FIELD] - 1);
    $readmemh($sformatf("%s/p%0d/tile.hex", folder, parallel), tile, 0,
              info[INFO_REBUILDS] * info[INFO_TILE_PER_REBUILD] - 1);
    ring_base = '0;
    tile_base[0] = '0;
    tile_base[1] = '0;
    for (int index = 0; index < info[INFO_REGS]; index++) begin
      case (regs[index][39:32])
        8'h09: ring_base = regs[index][15:0];
        8'h0A: tile_base[0] = regs[index][27:0];
        8'h0B: tile_base[1] = regs[index][27:0];
        default: ;
      endcase
    end
    $display("case %s: %0dx%0d to %0dx%0d, %0d fields, %0d rebuilds", name,
             info[INFO_IN_WIDTH], info[INFO_IN_LINES], info[INFO_OUT_WIDTH],
             info[INFO_OUT_LINES], info[INFO_FIELDS], info[INFO_REBUILDS]);
  endtask

  function automatic int value(input int index);
    return int'(info[index]);
  endfunction

  // stream word index where field f begins (its first blanking line)
  function automatic int field_word(input int f);
    return f * (value(INFO_VBLANK) + value(INFO_STREAM_LINES)) * value(INFO_LINE_TOTAL);
  endfunction

endmodule
