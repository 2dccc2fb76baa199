// Outgoing FCS over 64-bit frame words with a final word of 1 to 8 bytes.
module fcs_generator #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,     // a data word of the frame
  input  logic                  in_first,
  input  logic                  in_last,      // the last data word, the FCS follows it
  input  logic [3:0]            in_bytes,     // 1 to 8, less than 8 only in the last word
  input  logic [63:0]           in_data,
  input  logic                  in_invert,    // send the FCS inverted
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic [31:0]           out_fcs,      // two cycles after the last word, with its side
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;

  // A last word of n bytes, n = 4a + c, is taken as the register advanced
  // by c bytes in the first stage and by 4a bytes in the second, with the
  // data moved up so that its n bytes end the word. The first stage reads
  // the register directly, so a last word with c > 0 must follow the
  // previous word of its frame by at least two cycles.

  // STAGE 1: DATA CONTRIBUTION AND PARTIAL ADVANCE
  logic [2:0]  pad_bytes;
  logic [63:0] data_moved;
  logic [31:0] data_part;
  logic [1:0]  short_bytes;
  logic [31:0] state;
  logic [31:0] state_start;
  logic [31:0] state_one;
  logic [31:0] state_two;
  logic [31:0] state_three;
  logic [31:0] state_partial;

  assign pad_bytes = in_last ? 3'(4'd8 - in_bytes) : 3'd0;
  assign data_moved = in_data << {pad_bytes, 3'b000};
  assign short_bytes = in_last ? in_bytes[1:0] : 2'd0;
  assign state_start = in_first ? INITIAL : state;

  crc32_data u_data (
    .data         (data_moved),
    .contribution (data_part)
  );

  crc32_advance #(.BYTES(1)) u_advance_one (
    .state_in  (state_start),
    .state_out (state_one)
  );

  crc32_advance #(.BYTES(2)) u_advance_two (
    .state_in  (state_start),
    .state_out (state_two)
  );

  crc32_advance #(.BYTES(3)) u_advance_three (
    .state_in  (state_start),
    .state_out (state_three)
  );

  always_comb begin
    case (short_bytes)
      2'd1:    state_partial = state_one;
      2'd2:    state_partial = state_two;
      2'd3:    state_partial = state_three;
      default: state_partial = state_start;
    endcase
  end

  logic                  word_valid;
  logic                  word_first;
  logic                  word_last;
  logic                  word_short;
  logic [1:0]            word_quads;       // whole groups of four bytes left
  logic                  word_invert;
  logic [31:0]           word_part;
  logic [31:0]           word_partial;
  logic [SIDE_WIDTH-1:0] word_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_side <= '0;
    end else begin
      word_valid <= in_valid;
      word_side <= in_side;
    end
  end

  // The word stage loads only with a word.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_short <= 1'b0;
      word_quads <= '0;
      word_invert <= 1'b0;
      word_part <= '0;
      word_partial <= '0;
    end else begin
      word_first <= in_first;
      word_last <= in_last;
      word_short <= (short_bytes != 2'd0);
      word_quads <= in_last ? in_bytes[3:2] : 2'd2;
      word_invert <= in_invert;
      word_part <= data_part;
      word_partial <= state_partial;
    end
  end

  // STAGE 2: REGISTER UPDATE
  // Whole words and last words of 4 or 8 bytes take the live register, so
  // back-to-back words need no gap.
  logic [31:0] state_live;
  logic [31:0] state_base;
  logic [31:0] state_four;
  logic [31:0] state_eight;
  logic [31:0] state_next;

  assign state_live = word_first ? INITIAL : state;
  assign state_base = word_short ? word_partial : state_live;

  crc32_advance #(.BYTES(4)) u_advance_four (
    .state_in  (state_base),
    .state_out (state_four)
  );

  crc32_advance #(.BYTES(8)) u_advance_eight (
    .state_in  (state_base),
    .state_out (state_eight)
  );

  always_comb begin
    case (word_quads)
      2'd1:    state_next = state_four ^ word_part;
      2'd2:    state_next = state_eight ^ word_part;
      default: state_next = state_base ^ word_part;
    endcase
  end

  logic fcs_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INITIAL;
      out_side <= '0;
    end else begin
      out_side <= word_side;
      if (word_valid) begin
        state <= state_next;
      end
    end
  end

  clock_gate u_fcs_gate (
    .clk         (clk),
    .enable      ((word_valid & word_last) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fcs_clk)
  );

  always_ff @(posedge fcs_clk) begin
    if (!rst_n) begin
      out_fcs <= '0;
    end else begin
      out_fcs <= word_invert ? state_next : ~state_next;
    end
  end

endmodule
