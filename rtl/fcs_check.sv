// Check of the received FCS over 64-bit frame words against the CRC-32 residue.
module fcs_check #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [3:0]           in_bytes,    // 1 to 8, less than 8 only in the last word
  input  logic [63:0]          in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,      // taken with the last word
  output logic                 out_valid,   // four cycles after the last word
  output logic                 out_good,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;      // 0xC704DD7B, bit-reversed

  // The last word is padded with zero bytes to a whole word. Padding moves
  // the register on by 8 - n zero bytes, so the residue is moved on likewise.
  function automatic logic [31:0] padded_residue(input int pad_bytes);
    logic [31:0] state;
    state = RESIDUE;
    for (int i = 0; i < 8 * pad_bytes; i++) begin
      state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [8:1][31:0] residue_table();
    logic [8:1][31:0] table_out;
    for (int n = 1; n <= 8; n++) begin
      table_out[n] = padded_residue(8 - n);
    end
    return table_out;
  endfunction

  localparam logic [8:1][31:0] RESIDUES = residue_table();

  // INPUT REGISTERS
  logic                 input_valid;
  logic                 input_first;
  logic                 input_last;
  logic [3:0]           input_bytes;
  logic [63:0]          input_data;
  logic [TAG_WIDTH-1:0] input_tag;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_bytes <= '0;
      input_data <= '0;
      input_tag <= '0;
    end else begin
      input_first <= in_first;
      input_last <= in_last;
      input_bytes <= in_bytes;
      input_data <= in_data;
      input_tag <= in_tag;
    end
  end

  // STAGE 1: DATA CONTRIBUTION
  logic [63:0] byte_mask;
  logic [31:0] data_part;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[8*i +: 8] = {8{(4'(i) < input_bytes)}};
    end
  end

  crc32_data u_data (
    .data         (input_data & byte_mask),
    .contribution (data_part)
  );

  logic                 word_valid;
  logic                 word_first;
  logic                 word_last;
  logic [3:0]           word_bytes;
  logic [31:0]          word_part;
  logic [TAG_WIDTH-1:0] word_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= input_valid;
    end
  end

  // The word stage loads only with a word.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (input_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_bytes <= '0;
      word_part <= '0;
      word_tag <= '0;
    end else begin
      word_first <= input_first;
      word_last <= input_last;
      word_bytes <= input_bytes;
      word_part <= data_part;
      word_tag <= input_tag;
    end
  end

  // STAGE 2: REGISTER UPDATE
  logic [31:0] state;
  logic [31:0] state_start;
  logic [31:0] state_advanced;
  logic [31:0] state_next;

  assign state_start = word_first ? INITIAL : state;

  crc32_advance #(.BYTES(8)) u_advance (
    .state_in  (state_start),
    .state_out (state_advanced)
  );

  assign state_next = state_advanced ^ word_part;

  logic                 check_valid;
  logic [31:0]          check_state;
  logic [3:0]           check_bytes;
  logic [TAG_WIDTH-1:0] check_tag;
  logic                 check_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INITIAL;
      check_valid <= 1'b0;
    end else begin
      check_valid <= word_valid & word_last;
      if (word_valid) begin
        state <= state_next;
      end
    end
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      ((word_valid & word_last) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (!rst_n) begin
      check_state <= '0;
      check_bytes <= '0;
      check_tag <= '0;
    end else begin
      check_state <= state_next;
      check_bytes <= word_bytes;
      check_tag <= word_tag;
    end
  end

  // STAGE 3: RESIDUE COMPARE
  logic [31:0] expected;

  always_comb begin
    expected = RESIDUES[8];
    for (int n = 1; n <= 8; n++) begin
      if (check_bytes == 4'(n)) begin
        expected = RESIDUES[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_good <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= check_valid;
      out_good <= (check_state == expected);
      out_tag <= check_tag;
    end
  end

endmodule
