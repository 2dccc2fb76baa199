// Masked comparison of an eight-byte frame window at a programmed byte offset.
module frame_matcher (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [4:0]  word_index,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  input  logic        frame_end,    // decision point, one cycle behind the word inputs
  input  logic        frame_cfg,    // with frame_end: a configuration frame
  input  logic        enable,
  input  logic [7:0]  offset,
  input  logic [63:0] mask,
  input  logic [63:0] value,
  output logic        hit,          // one-cycle pulse, one cycle after frame_end
  output logic [31:0] hit_count
);

  // WINDOW POSITION
  logic [2:0]  shift;
  logic [4:0]  head_index;
  logic [4:0]  tail_index;
  logic        in_range;
  logic [3:0]  bytes_needed;

  assign shift = offset[2:0];
  assign head_index = offset[7:3];
  assign tail_index = head_index + 5'd1;
  assign in_range = (offset <= 8'd128);
  assign bytes_needed = (shift == 3'd0) ? 4'd8 : {1'b0, shift};

  // BYTE COMPARE
  // The word is rotated so that window byte i sits in byte i in both words
  // that the window can span.
  logic [63:0] rotated;
  logic [7:0]  byte_equal_next;

  assign rotated = 64'({word_data, word_data} >> {shift, 3'b000});

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_equal_next[i] = ~|((rotated[8*i +: 8] ^ value[8*(7-i) +: 8]) & mask[8*(7-i) +: 8]);
    end
  end

  logic [7:0] byte_equal;
  logic       at_head;
  logic       at_tail;
  logic       bytes_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_equal <= '0;
      at_head <= 1'b0;
      at_tail <= 1'b0;
      bytes_present <= 1'b0;
    end else begin
      byte_equal <= byte_equal_next;
      at_head <= word_valid & in_range & (word_index == head_index);
      at_tail <= word_valid & in_range & (shift != 3'd0) & (word_index == tail_index);
      bytes_present <= (word_bytes >= bytes_needed);
    end
  end

  // WINDOW HIT
  logic [7:0] head_bytes;
  logic       head_match;
  logic       tail_match;
  logic       hit_now;
  logic       head_partial;
  logic       frame_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_bytes[i] = (3'(i) <= ~shift);
    end
  end

  assign head_match = &(byte_equal | ~head_bytes);
  assign tail_match = &(byte_equal | head_bytes);
  assign hit_now = enable & bytes_present & ((at_head & (shift == 3'd0) & head_match) | (at_tail & head_partial & tail_match));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_partial <= 1'b0;
      frame_hit <= 1'b0;
      hit <= 1'b0;
    end else begin
      if (at_head) begin
        head_partial <= head_match;
      end
      frame_hit <= ~frame_end & (frame_hit | hit_now);
      hit <= frame_end & ~frame_cfg & (frame_hit | hit_now);
    end
  end

  // HIT COUNTER
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (hit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 32'd1;
    end
  end

endmodule
