module ids_tb_sdi_source #(
  parameter int WORDS = 131072
) (
  input  logic        clk,
  output logic [19:0] data
);

  localparam logic [19:0] BLANK_WORD = 20'h10200;

  logic [19:0] words [WORDS];
  int loaded;
  int position;
  bit playing;
  bit stop_request;

  initial begin
    data = BLANK_WORD;
    position = 0;
    playing = 0;
    stop_request = 0;
    loaded = 0;
  end

  task automatic load(input string path, input int count);
    $readmemh(path, words, 0, count - 1);
    loaded = count;
  endtask

  // words first to first+count-1, one per clock, changed at the falling edge
  task automatic play(input int first, input int count);
    playing = 1;
    stop_request = 0;
    position = first - 1;
    for (int index = first; index < first + count; index++) begin
      if (stop_request) break;
      @(negedge clk);
      data = words[index];
      position = index;
    end
    @(negedge clk);
    data = BLANK_WORD;
    playing = 0;
    stop_request = 0;
  endtask

  task automatic stop();
    if (playing) begin
      stop_request = 1;
      while (playing) @(negedge clk);
    end
  endtask

endmodule
