// Checks that one register behind a clock gate holds its reset value in every cycle of its reset.
module reset_value_probe #(
  parameter string NAME = ""
) (
  input logic          clk,
  input logic          rst_n,
  input logic [1023:0] value,
  input logic [1023:0] reset_value
);

  longint unsigned reset_cycles = 0;
  longint unsigned wrong_cycles = 0;
  longint unsigned resets = 0;
  longint unsigned resets_from_other = 0;  // later resets that found another value
  logic            in_reset = 1'b0;
  logic            judged = 1'b0;

  // The reset acts at the rising edge, so the value is judged at the falling edge after an edge that saw
  // the reset low.
  always @(posedge clk) begin
    judged = ~rst_n;
    if (~rst_n && !in_reset) begin
      resets++;
      if (resets > 1 && value !== reset_value) resets_from_other++;
    end
    in_reset = ~rst_n;
  end

  always @(negedge clk) begin
    if (judged) begin
      reset_cycles++;
      if (value !== reset_value) wrong_cycles++;
    end
  end

  final begin
    $display("RESET VALUE %s resets %0d from_other %0d cycles %0d wrong %0d", NAME, resets, resets_from_other,
             reset_cycles, wrong_cycles);
  end

endmodule
