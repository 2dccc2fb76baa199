`timescale 1ns / 1ps

module scan_shifter #(
  parameter int CHAINS = 16,
  parameter int PATTERN_BITS = 64,
  parameter int MAX_CYCLES = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;

  // Every chain gets its own pseudo-random bit stream.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash[31];
  endfunction

  // CHAIN TABLE
  // One line a chain: its index and the number of flops on it.
  task automatic read_chains();
    string file_name;
    int file;
    int chain;
    int flops;
    int longest;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN ERROR no +chains= given");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN ERROR cannot read %s", file_name);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fscanf(file, "%d %d", chain, flops) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN ERROR chain %0d is outside the design's %0d chains", chain, CHAINS);
        $finish;
      end
      length[chain] = flops;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("SCAN ERROR chain %0d has no length", index);
        $finish;
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  endtask

  // The sample taken after edge n holds the bit driven before edge n - flops + 1.
  function automatic logic expected_bit(int chain, int sample, int flops, logic inverted);
    return pattern_bit(chain, sample + 1 - flops) ^ inverted;
  endfunction

  function automatic int mismatches(int chain, int flops, logic inverted);
    int count;
    count = 0;
    for (int sample = flops - 1; sample < cycles; sample++) begin
      if (seen[chain][sample] !== expected_bit(chain, sample, flops, inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A failing chain is searched for the length at which its pattern does arrive.
  task automatic report_failure(int chain);
    for (int flops = 1; flops <= cycles - PATTERN_BITS / 2; flops++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, flops, inverted[0]) == 0) begin
          $display("SCAN FAIL chain %0d: %0d flops listed, the pattern arrives after %0d%s", chain, length[chain],
                   flops, inverted[0] == flops[0] ? "" : " with the wrong polarity");
          return;
        end
      end
    end
    $display("SCAN FAIL chain %0d: %0d flops listed, the pattern never arrives (%0d of %0d bits wrong)", chain,
             length[chain], mismatches(chain, length[chain], length[chain][0]), cycles - length[chain] + 1);
  endtask

  // SHIFT
  // Inputs change on the falling edge, and outputs are sampled there before the change, after as many rising
  // edges as the cycle's number.
  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle - 1] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // CHECK
    // An SDFH flop stores the inverse of its scan input, so a chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches(chain, length[chain], length[chain][0]) == 0) begin
        $display("SCAN PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        report_failure(chain);
      end
    end
    $display("SCAN DONE cycles %0d", cycles);
    $finish;
  end

endmodule
