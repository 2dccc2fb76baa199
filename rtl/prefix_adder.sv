// Parallel-prefix adder with a carry input, for sums that must settle within one core cycle.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Position 0 holds the carry input, so bit i of the operands sits at
  // position i + 1 and the carry into bit i is the group generate of 0 to i.
  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  // SKLANSKY TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if ((position >> level) % 2 == 1) begin : g_combine
        localparam int SOURCE = ((position >> level) << level) - 1;
        assign generate_bits[level+1][position] = generate_bits[level][position]
            | (propagate_bits[level][position] & generate_bits[level][SOURCE]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position]
            & propagate_bits[level][SOURCE];
      end else begin : g_pass
        assign generate_bits[level+1][position] = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  assign sum = propagate_bits[0][WIDTH:1] ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
