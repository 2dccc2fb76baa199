// CRC-32 contribution of one 64-bit data word to a zero register.
module crc32_data (
  input  logic [63:0] data,      // byte 0 in bits 7:0, first on the line
  output logic [31:0] contribution
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // IEEE 802.3, reflected

  function automatic logic [31:0] divide(input logic [63:0] word);
    logic [31:0] state;
    logic        feedback;
    state = '0;
    for (int i = 0; i < 64; i++) begin
      feedback = state[0] ^ word[i];
      state = feedback ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
    end
    return state;
  endfunction

  // ROW MASKS
  function automatic logic [31:0][63:0] row_masks();
    logic [31:0][63:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 64; j++) begin
      column = divide(64'd1 << j);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][63:0] ROWS = row_masks();

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      contribution[i] = ^(data & ROWS[i]);
    end
  end

endmodule
