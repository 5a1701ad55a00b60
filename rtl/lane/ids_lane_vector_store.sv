module ids_lane_vector_store (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_valid,
  input  logic [6:0]  read_word,
  output logic [27:0] read_data_slot0,
  output logic [27:0] read_data_slot1,
  input  logic        write_valid,
  input  logic        write_slot,
  input  logic [6:0]  write_word,
  input  logic [27:0] write_data
);

  // macro 2 s + h holds words 64 h to 64 h + 63 of row slot s
  logic [3:0]  macro_ce;
  logic [3:0]  macro_we;
  logic [5:0]  macro_addr [4];
  logic [27:0] macro_rdata [4];
  logic        read_half;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      macro_ce[index] = 1'b0;
      macro_we[index] = 1'b0;
      macro_addr[index] = read_word[5:0];
      if (read_valid && (read_word[6] == index[0])) begin
        macro_ce[index] = 1'b1;
      end
      if (write_valid && (write_word[6] == index[0]) && (write_slot == index[1])) begin
        macro_ce[index] = 1'b1;
        macro_we[index] = 1'b1;
        macro_addr[index] = write_word[5:0];
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_macro
    ids_sram_64x28 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (macro_ce[index]),
      .we        (macro_we[index]),
      .addr      (macro_addr[index]),
      .wdata     (write_data),
      .rdata     (macro_rdata[index])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_half <= read_word[6];
    end
  end

  assign read_data_slot0 = read_half ? macro_rdata[1] : macro_rdata[0];
  assign read_data_slot1 = read_half ? macro_rdata[3] : macro_rdata[2];

endmodule
