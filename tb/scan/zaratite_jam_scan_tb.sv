`timescale 1ns / 1ps

module zaratite_jam_scan_tb;

  // Every clock shifts at 100 MHz, in phase.
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic [75:0] scan_in;
  logic [75:0] scan_out;

  initial begin
    #100000;
    $display("SCAN ERROR watchdog");
    $finish;
  end

  // Receive words rest at 0 and every reset pin is held inactive.
  zaratite_jam dut (
    .core_clk   (shift_clk),
    .tx_clk     (shift_clk),
    .rx_clk0    (shift_clk),
    .rx_clk1    (shift_clk),
    .rx_clk2    (shift_clk),
    .rx_clk3    (shift_clk),
    .core_rst_n (1'b1),
    .tx_rst_n   (1'b1),
    .rx_rst_n0  (1'b1),
    .rx_rst_n1  (1'b1),
    .rx_rst_n2  (1'b1),
    .rx_rst_n3  (1'b1),
    .rx_word0   (64'd0),
    .rx_word1   (64'd0),
    .rx_word2   (64'd0),
    .rx_word3   (64'd0),
    .tx_word0   (),
    .tx_word1   (),
    .tx_word2   (),
    .tx_word3   (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(76)) u_shifter (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
