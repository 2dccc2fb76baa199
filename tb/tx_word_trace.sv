// Writes the four transmit words at every tx_clk rising edge after the first reset release into +tx_trace=FILE.
module tx_word_trace (
  input  logic        tx_clk,
  input  logic        core_rst_n,
  input  logic        tx_rst_n,
  input  logic [63:0] tx_word0,
  input  logic [63:0] tx_word1,
  input  logic [63:0] tx_word2,
  input  logic [63:0] tx_word3
);

  string  path;
  integer trace = 0;
  longint cycle = 0;
  bit     released = 1'b0;

  initial begin
    if (!$value$plusargs("tx_trace=%s", path)) begin
      $display("TRACE FAIL no +tx_trace= given");
    end else begin
      trace = $fopen(path, "w");
      if (trace == 0) $display("TRACE FAIL cannot open %s", path);
    end
  end

  // Later resets stay in the trace, since the words they force are part of the output.
  always @(posedge tx_clk) begin
    if (core_rst_n & tx_rst_n) released = 1'b1;
    if (released && trace != 0)
      $fwrite(trace, "%0d %016h %016h %016h %016h\n", cycle, tx_word0, tx_word1, tx_word2, tx_word3);
    cycle++;
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind zaratite_jam tx_word_trace u_tx_word_trace (.*);
