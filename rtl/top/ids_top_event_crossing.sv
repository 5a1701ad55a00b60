module ids_top_event_crossing (
  input  logic       source_clk,
  input  logic       source_rst_n,
  input  logic       source_clear,
  input  logic [7:0] source_event,
  input  logic       destination_clk,
  input  logic       destination_rst_n,
  input  logic       destination_clear,
  output logic [7:0] destination_event
);

  logic [7:0] request;
  logic [7:0] pending;
  logic [7:0] can_raise;
  logic [7:0] acknowledge;
  logic [7:0] acknowledge_sync;
  logic [7:0] acknowledge_seen;
  logic [7:0] request_sync;
  logic [7:0] request_seen;

  // source: a four-phase handshake for each bit, with later events merged
  // into the next request
  ids_sync #(
    .WIDTH (8)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign can_raise = ~request & ~acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n || source_clear) begin
      acknowledge_seen <= 8'd0;
      request <= 8'd0;
      pending <= 8'd0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      request <= (request & ~acknowledge_seen) | (can_raise & (pending | source_event));
      pending <= (pending | source_event) & ~can_raise;
    end
  end

  // destination
  ids_sync #(
    .WIDTH (8)
  ) u_request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n || destination_clear) begin
      request_seen <= 8'd0;
      acknowledge <= 8'd0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_seen;
    end
  end

  assign destination_event = request_seen & ~acknowledge;

endmodule
