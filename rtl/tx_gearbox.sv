// Transmit gearbox from 66-bit blocks to 64-bit SerDes words.
module tx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        in_ready,
  output logic [63:0] tx_word,
  output logic [5:0]  word_count_gray
);

  // BLOCK REQUESTS
  // 32 blocks fill 33 words, so one request in 33 is skipped. Requests come
  // back as in_valid two cycles later (scheduler and scrambler), and the
  // skipped one falls where the held bits make a whole word by themselves.
  logic [5:0] request_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_phase <= '0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= (request_phase != 6'd32);
      if (request_phase == 6'd32) begin
        request_phase <= '0;
      end else begin
        request_phase <= request_phase + 6'd1;
      end
    end
  end

  // WORD ASSEMBLY
  // held keeps the stream bits not yet sent, lowest first, and is zero above
  // them so that the new block can be ORed in on top. Their number is always
  // even and is kept in pairs.
  logic [63:0]  held;
  logic [5:0]   held_pairs;
  logic         streaming;
  logic [129:0] merged;

  always_comb begin
    merged = {66'd0, held};
    if (in_valid) begin
      merged = merged | ({64'd0, in_block} << {held_pairs, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_pairs <= '0;
      streaming <= 1'b0;
      tx_word <= '0;
    end else if (streaming || in_valid) begin
      streaming <= 1'b1;
      tx_word <= merged[63:0];
      held <= merged[127:64];
      if (in_valid) begin
        held_pairs <= held_pairs + 6'd1;
      end else begin
        held_pairs <= held_pairs - 6'd32;
      end
    end
  end

  // WORD COUNT
  // Only the Gray count is needed here.
  logic [5:0] unused_word_count;

  tx_word_counter u_word_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (unused_word_count),
    .count_gray (word_count_gray)
  );

endmodule
