// Converts tx word estimates into the pin time of a numbered transmit slot.
module slot_converter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic [5:0]  step_count,
  input  logic [25:0] step_time,
  output logic [19:0] slot_time,
  output logic [7:0]  slot_number
);

  // 64 slots of 33 bits fill 33 words of 64 bits. The word phase is kept as
  // the word index modulo 132, split into a cycle of 33 words (0 to 32) and a
  // cycle count (0 to 3), so that slot numbers run modulo 256.
  logic [5:0]  last_count;
  logic [5:0]  step_advance;
  logic [5:0]  word_phase;
  logic [1:0]  cycle_number;
  logic [6:0]  phase_sum;
  logic [5:0]  phase_next;
  logic [1:0]  cycle_next;

  logic        word_valid;
  logic [25:0] word_time;

  logic [5:0]  bit_position;
  logic [5:0]  slot_in_cycle;
  logic [25:0] bit_offset;
  logic [19:0] slot_time_rounded;
  logic [5:0]  unused_fraction;

  // WORD PHASE
  // The replica's count is 0 at stream word 0, so the advance of every step
  // comes from the count itself and a missed step keeps the phase.
  assign step_advance = step_count - last_count;
  assign phase_sum = {1'b0, word_phase} + {1'b0, step_advance};

  always_comb begin
    if (phase_sum >= 7'd66) begin
      phase_next = 6'(phase_sum - 7'd66);
      cycle_next = cycle_number + 2'd2;
    end else if (phase_sum >= 7'd33) begin
      phase_next = 6'(phase_sum - 7'd33);
      cycle_next = cycle_number + 2'd1;
    end else begin
      phase_next = phase_sum[5:0];
      cycle_next = cycle_number;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_count <= '0;
      word_phase <= '0;
      cycle_number <= '0;
      word_valid <= 1'b0;
      word_time <= '0;
    end else begin
      word_valid <= step_valid;
      if (step_valid) begin
        last_count <= step_count;
        word_phase <= phase_next;
        cycle_number <= cycle_next;
        word_time <= step_time;
      end
    end
  end

  // FIRST SLOT OF THE WORD
  // Word w holds the first bit of slot ceil(64w/33), at bit (2w mod 33).
  always_comb begin
    if (word_phase < 6'd17) begin
      bit_position = 6'(2 * word_phase);
      slot_in_cycle = 6'(2 * word_phase);
    end else begin
      bit_position = 6'(2 * word_phase - 33);
      slot_in_cycle = 6'(2 * word_phase - 1);
    end
  end

  // 2542/64 of 1/1024 ns per bit, rounded
  assign bit_offset = 26'((32'(bit_position) * 32'd2542 + 32'd32) >> 6);
  assign {slot_time_rounded, unused_fraction} = word_time + bit_offset + 26'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_time <= '0;
      slot_number <= '0;
    end else if (word_valid) begin
      slot_time <= slot_time_rounded;
      slot_number <= {cycle_number, slot_in_cycle};
    end
  end

endmodule
