// Receive gearbox from 64-bit SerDes words to 66-bit blocks with bit slip.
module rx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,      // the word count also restarts on a core reset
  input  logic [63:0] word_in,
  input  logic        slip,
  output logic        block_valid,
  output logic [65:0] block,
  output logic [5:0]  block_index,      // rx word count of the word holding bit 0
  output logic [5:0]  block_offset,     // position of bit 0 in that word
  output logic [5:0]  word_count_gray
);

  // STAGE 1: INPUT WORD AND COUNT
  logic [63:0] word;
  logic [63:0] previous_word;
  logic        previous_top;            // bit 63 of the word before previous_word
  logic [5:0]  word_count;
  logic [5:0]  word_count_next;
  logic        word_loaded;
  logic        previous_loaded;

  assign word_count_next = word_count + 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      previous_word <= '0;
      previous_top <= 1'b0;
      word_loaded <= 1'b0;
      previous_loaded <= 1'b0;
    end else begin
      word <= word_in;
      previous_word <= word;
      previous_top <= previous_word[63];
      word_loaded <= 1'b1;
      previous_loaded <= word_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      word_count <= '0;
      word_count_gray <= '0;
    end else begin
      word_count <= word_count_next;
      word_count_gray <= word_count_next ^ (word_count_next >> 1);
    end
  end

  // BLOCK WINDOW
  // The window holds the two newest words and the top bit of the word before
  // them, because a slip can push a block boundary onto that bit. position
  // counts from that bit and stays within 0 to 66.
  logic [128:0] window;
  logic [65:0]  window_block;
  logic [6:0]   position;
  logic [6:0]   position_next;
  logic [6:0]   bit_location;
  logic         block_complete;

  assign window = {word, previous_word, previous_top};
  assign window_block = 66'(window >> position[5:0]);
  assign block_complete = (position <= 7'd63);
  assign bit_location = position + 7'd63;

  always_comb begin
    if (block_complete) begin
      position_next = position + 7'd2;
    end else begin
      position_next = position - 7'd64;
    end
    if (slip) begin
      position_next = position_next + 7'd1;
    end
  end

  // STAGE 2: BLOCK OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 7'd1;
      block_valid <= 1'b0;
      block <= '0;
      block_index <= '0;
      block_offset <= '0;
    end else if (previous_loaded) begin
      position <= position_next;
      block_valid <= block_complete;
      if (block_complete) begin
        block <= window_block;
        block_index <= word_count - (bit_location[6] ? 6'd1 : 6'd2);
        block_offset <= bit_location[5:0];
      end
    end
  end

endmodule
