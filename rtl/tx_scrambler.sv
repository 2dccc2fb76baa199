// Self-synchronizing x^58 + x^39 + 1 scrambler for the 64-bit block payload.
module tx_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        out_valid,
  output logic [65:0] out_block
);

  // Scrambled line bits, with the last 58 of the previous block below them
  // (oldest at 0). Those 58 bits are still in the output register.
  logic [121:0] line_bits;

  always_comb begin
    line_bits = {64'd0, out_block[65:8]};
    for (int i = 0; i < 64; i++) begin
      line_bits[i + 58] = in_block[i + 2] ^ line_bits[i + 19] ^ line_bits[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_block <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_block <= {line_bits[121:58], in_block[1:0]};
      end
    end
  end

endmodule
