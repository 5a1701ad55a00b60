module ids_top_request_fifo #(
  parameter int WIDTH = 52
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic [3:0]       used,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_pointer_seen;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_pointer_seen;

  // write side
  assign write_pointer_next = write_pointer + 4'(push);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n || write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entry[write_pointer[2:0]] <= push_data;
    end
  end

  ids_top_pointer_receive #(
    .WIDTH (4)
  ) u_read_pointer (
    .clk    (write_clk),
    .rst_n  (write_rst_n),
    .clear  (write_clear),
    .gray   (read_gray),
    .binary (read_pointer_seen)
  );

  assign used = write_pointer - read_pointer_seen;

  // read side
  assign read_pointer_next = read_pointer + 4'(pop);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  ids_top_pointer_receive #(
    .WIDTH (4)
  ) u_write_pointer (
    .clk    (read_clk),
    .rst_n  (read_rst_n),
    .clear  (read_clear),
    .gray   (write_gray),
    .binary (write_pointer_seen)
  );

  assign head_valid = write_pointer_seen != read_pointer;
  assign head_data = entry[read_pointer[2:0]];

endmodule
