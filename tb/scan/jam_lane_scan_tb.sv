`timescale 1ns / 1ps

module jam_lane_scan_tb;

  // Every clock shifts at 100 MHz, in phase.
  logic shift_clk = 1'b0;
  always #5 shift_clk = ~shift_clk;

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    #100000;
    $display("SCAN ERROR watchdog");
    $finish;
  end

  // Functional inputs rest at 0 and the receive reset pin is held inactive.
  jam_lane dut (
    .rx_clk          (shift_clk),
    .core_clk        (shift_clk),
    .tx_clk          (shift_clk),
    .rx_rst_n        (1'b1),
    .core_rst_n_sync (1'b1),
    .tx_rst_n_core   (1'b1),
    .tx_rst_n_sync   (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_word         (64'd0),
    .core_time       (16'd0),
    .rx_time_ref     (20'd0),
    .rx_ref_count    (6'd0),
    .rx_ref_valid    (1'b0),
    .tx_slot_time    (20'd0),
    .tx_slot_ref     (8'd0),
    .tx_ref_valid    (1'b0),
    .cfg_rd_valid    (1'b0),
    .cfg_rd_tag      (5'd0),
    .cfg_rd_data     (32'd0),
    .reg_wr_en       (1'b0),
    .reg_rd_en       (1'b0),
    .reg_addr        (12'd0),
    .reg_wr_data     (32'd0),
    .dup_rdata       (64'd0),
    .tmpl_rdata      (64'd0),
    .tmpl_grant      (1'b0),
    .tmpl_deny       (1'b0),
    .tmpl_length     (12'd0),
    .tx_word         (),
    .rx_count_gray   (),
    .cfg_valid       (),
    .cfg_data        (),
    .cfg_first       (),
    .cfg_last        (),
    .cfg_bytes       (),
    .cfg_tag         (),
    .cfg_fcs_valid   (),
    .cfg_fcs_good    (),
    .reg_rd_data     (),
    .dup_ce          (),
    .dup_we          (),
    .dup_addr        (),
    .dup_wdata       (),
    .tmpl_ce         (),
    .tmpl_addr       (),
    .tmpl_req        ()
  );

  scan_shifter #(.CHAINS(16)) u_shifter (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
