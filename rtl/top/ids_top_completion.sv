module ids_top_completion (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fab_down,
  input  logic [7:0]      flush,
  input  logic [7:0][3:0] done_gray,
  output logic [7:0]      mdone_valid
);

  logic [7:0][3:0] done_seen;
  logic [7:0][3:0] done_count;
  logic [7:0]      advance;
  logic [7:0]      done_relay;

  for (genvar n = 0; n < 8; n++) begin : g_done
    ids_top_pointer_receive #(
      .WIDTH (4)
    ) u_done_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (fab_down),
      .gray   (done_gray[n]),
      .binary (done_seen[n])
    );
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      advance[n] = done_count[n] != done_seen[n];
    end
  end

  // one pulse a cycle for each completed burst; none while the lane is flushed.
  // The pulse passes a relay register, as the flush state does on its way to mflush.
  always_ff @(posedge clk) begin
    if (!rst_n || fab_down) begin
      done_count <= '0;
      done_relay <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        done_count[n] <= done_count[n] + 4'(advance[n]);
      end
      done_relay <= advance & ~flush;
    end
  end

  // mdone_valid above each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdone_valid <= 8'd0;
    end else begin
      mdone_valid <= done_relay;
    end
  end

endmodule
