module ids_lane_input_fifo (
  input  logic        scan_mode,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_partner_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        wr_dropped,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_partner_rst_n,
  output logic [6:0]  rd_level,
  input  logic        rd_en,
  output logic [63:0] rd_data,
  input  logic        rd_release,
  input  logic [5:0]  rd_release_count
);

  // write side
  logic       wr_clear;
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] read_pointer_sync;
  logic [6:0] read_pointer_wr;
  logic       full;
  logic       write_accept;

  // read side
  logic       rd_clear;
  logic [6:0] write_gray_sync;
  logic [6:0] write_pointer_sync;
  logic [6:0] write_pointer_rd;
  logic [6:0] read_pointer;
  logic [6:0] read_ahead;
  logic [6:0] read_published;
  logic [6:0] read_gray;
  logic [6:0] release_pointer;

  assign wr_clear = !wr_rst_n || !wr_partner_rst_n;
  assign full = (write_pointer[6] != read_pointer_wr[6]) && (write_pointer[5:0] == read_pointer_wr[5:0]);
  assign write_accept = wr_en && !full && !wr_clear;

  // only a full fifo fails the line. Words offered during a clear belong to input that
  // the writer discards up to the next field start, and must not fail the first line after it.
  assign wr_dropped = wr_en && full && !wr_clear;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray <= (write_pointer + 7'd1) ^ ((write_pointer + 7'd1) >> 1);
    end
  end

  ids_sync #(.WIDTH(7)) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // the synchronized pointer is blocked while either clear is high
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      read_pointer_wr <= '0;
    end else begin
      read_pointer_wr <= read_pointer_sync;
    end
  end

  // storage
  ids_rf2_64x64 u_storage (
    .wclk      (wr_clk),
    .rclk      (rd_clk),
    .scan_mode (scan_mode),
    .wen       (write_accept),
    .waddr     (write_pointer[5:0]),
    .wdata     (wr_data),
    .ren       (rd_en),
    .raddr     (read_ahead[5:0]),
    .rdata     (rd_data)
  );

  // read side
  assign rd_clear = !rd_rst_n || !rd_partner_rst_n;
  assign rd_level = write_pointer_rd - read_pointer;
  assign release_pointer = read_pointer + {1'b0, rd_release_count};

  ids_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      write_pointer_rd <= '0;
    end else begin
      write_pointer_rd <= write_pointer_sync;
    end
  end

  // a release moves both pointers, so a read-ahead without release rewinds
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_pointer <= '0;
      read_ahead <= '0;
    end else if (rd_release) begin
      read_pointer <= release_pointer;
      read_ahead <= release_pointer;
    end else if (rd_en) begin
      read_ahead <= read_ahead + 7'd1;
    end
  end

  // the published pointer steps by one so that its gray code changes one bit at a time
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_published <= '0;
      read_gray <= '0;
    end else if (read_published != read_pointer) begin
      read_published <= read_published + 7'd1;
      read_gray <= (read_published + 7'd1) ^ ((read_published + 7'd1) >> 1);
    end
  end

endmodule
