// Counts the cycles a clock gate opens against the cycles its group loads.
module gate_activity_probe #(
  parameter string GATE = "",
  parameter string KIND = ""
) (
  input logic clk,
  input logic test_enable,
  input logic gated_clk,
  input logic load
);

  longint unsigned total_cycles = 0;
  longint unsigned open_cycles = 0;
  longint unsigned load_cycles = 0;
  longint unsigned open_idle = 0;    // open without a load
  longint unsigned closed_load = 0;  // load with the gate closed
  longint unsigned shift_rises = 0;

  logic rose = 1'b0;
  logic load_sampled = 1'b0;
  logic functional = 1'b0;

  // SAMPLING
  // The load condition is taken at the rising edge, before the edge's updates
  // land. A rise of the gated clock is only judged at the next falling edge,
  // so the order of the two rising-edge processes does not matter.
  always @(posedge clk) begin
    load_sampled = load;
    functional = ~test_enable;
  end

  always @(posedge gated_clk) begin
    rose = 1'b1;
  end

  always @(negedge clk) begin
    if (functional) begin
      total_cycles++;
      if (rose) open_cycles++;
      if (load_sampled) load_cycles++;
      if (rose && !load_sampled) open_idle++;
      if (load_sampled && !rose) closed_load++;
    end else if (rose) begin
      shift_rises++;
    end
    rose = 1'b0;
  end

  // REPORT
  final begin
    $display("GATE %s %s open %0d load %0d total %0d open_idle %0d closed_load %0d shift %0d", GATE, KIND,
             open_cycles, load_cycles, total_cycles, open_idle, closed_load, shift_rises);
  end

endmodule
