// Self-synchronizing x^58 + x^39 + 1 descrambler for the 64-bit block payload.
module rx_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic [11:0] in_tag,
  output logic        out_valid,
  output logic [65:0] out_block,
  output logic [11:0] out_tag
);

  // Received payload bits with the last 58 line bits below them, oldest at 0
  logic [57:0]  history;
  logic [121:0] line_bits;
  logic [63:0]  payload;

  assign line_bits = {in_block[65:2], history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      payload[i] = line_bits[i + 58] ^ line_bits[i + 19] ^ line_bits[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      out_valid <= 1'b0;
      out_block <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        history <= in_block[65:8];
        out_block <= {payload, in_block[1:0]};
        out_tag <= in_tag;
      end
    end
  end

endmodule
