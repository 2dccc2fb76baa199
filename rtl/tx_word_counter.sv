// Count of the transmit stream word on tx_word, in binary and Gray code.
module tx_word_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] count,
  output logic [5:0] count_gray
);

  // Stream word 0 is launched at the fourth rising edge with rst_n high, one
  // edge each for the gearbox's in_ready, the scheduler's block register, the
  // scrambler and the gearbox's tx_word register. The count holds 0 up to that
  // word and steps at every edge after it. The top's replica depends on this
  // delay matching the transmit pipeline.
  localparam logic [2:0] START_DELAY = 3'd4;

  logic [2:0] fill_count;
  logic [5:0] count_next;

  assign count_next = count + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      count <= '0;
      count_gray <= '0;
    end else if (fill_count != START_DELAY) begin
      fill_count <= fill_count + 3'd1;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
