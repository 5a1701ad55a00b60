module scan_flush #(
  parameter int PORTS = 8,
  parameter int WINDOW = 128
) (
  input  logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  `include "scan_chains.svh"

  localparam int LONGEST = longest_chain();
  localparam int CYCLES = LONGEST + WINDOW + 1;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_FLOPS[chain] > longest) longest = CHAIN_FLOPS[chain];
    end
    return longest;
  endfunction

  logic [31:0] lfsr [PORTS];
  logic        sent [PORTS][CYCLES];
  int          mismatches [CHAINS];
  int          failed;

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    scan_in = '0;
    for (int port = 0; port < PORTS; port++) begin
      lfsr[port] = 32'h1 + 32'h9e37_79b9 * port;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end

    // two cycles with the chains idle so the clock gates latch their test enable
    repeat (2) @(negedge clk);

    // A bit driven before rising edge e reaches scan_out after edge e + length - 1, so it is
    // seen at the falling edge that precedes edge e + length.
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int port;
        int length;
        int sent_at;
        logic expected;
        port = CHAIN_PORT[chain];
        length = CHAIN_FLOPS[chain];
        sent_at = edge_index - length;
        if (sent_at >= 0) begin
          // the scan flops have only QN, so a chain of odd length inverts
          expected = sent[port][sent_at] ^ length[0];
          if (scan_out[port] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("scan_out[%0d] after %0d shifts: %b, expected %b", port, edge_index, scan_out[port], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = lfsr[port][0];
        sent[port][edge_index] = lfsr[port][0];
        lfsr[port] = lfsr_next(lfsr[port]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, %0d lockup latches, %0d bits compared, %0d mismatches",
               CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_FLOPS[chain], CHAIN_LATCHES[chain],
               CYCLES - CHAIN_FLOPS[chain], mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
