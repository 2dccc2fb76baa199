// CRC-32 register advanced over a fixed number of zero bytes.
module crc32_advance #(
  parameter int BYTES = 8
) (
  input  logic [31:0] state_in,
  output logic [31:0] state_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // IEEE 802.3, reflected

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 8 * BYTES; i++) begin
      result = result[0] ? ((result >> 1) ^ POLYNOMIAL) : (result >> 1);
    end
    return result;
  endfunction

  // ROW MASKS
  // Each output bit is the parity of the input bits that its row selects, so
  // synthesis builds one balanced XOR tree per bit.
  function automatic logic [31:0][31:0] row_masks();
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] ROWS = row_masks();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_out[i] = ^(state_in & ROWS[i]);
    end
  end

endmodule
