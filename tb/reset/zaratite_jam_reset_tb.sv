`timescale 1ns / 1ps

module zaratite_jam_reset_tb;

  localparam real CORE_PERIOD = 1.000;
  localparam real LINE_PERIOD = 2.482;
  localparam real RESET_PULSE = 20.0;       // over four cycles of the slowest clock
  localparam real SETTLE = 200.0;           // from the last release to the first sample
  localparam real RUN_AFTER_RESET = 1000.0;
  localparam int LANE_CONTROLS = 13;
  localparam int CONTROLS = 4 * LANE_CONTROLS + 5;

  // CLOCKS
  // The receive clocks start at four different phases against the core and transmit clocks.
  logic       core_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(0.31);
    forever #(LINE_PERIOD / 2) tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.17 + 0.59 * lane);
      forever #(LINE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // RESETS
  // Bit k drives the reset named k, all asserted from the start.
  localparam int RESETS = 6;
  localparam string RESET_NAMES [RESETS] = '{"core_rst_n", "tx_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2",
                                             "rx_rst_n3"};

  logic [RESETS-1:0] reset_n = '0;

  // RECEIVE WORDS
  // Every lane receives scrambled idle blocks, so that each lane locks and its receive path runs.
  logic [3:0][63:0]  rx_word;
  logic [3:0][57:0]  scrambler;
  logic [3:0][129:0] line_bits;
  int                line_count [4];

  function automatic logic [65:0] idle_block(int lane);
    logic [63:0] payload;
    logic [63:0] scrambled;
    logic [57:0] state;
    payload = 64'h1E;
    state = scrambler[lane];
    for (int index = 0; index < 64; index++) begin
      scrambled[index] = payload[index] ^ state[38] ^ state[57];
      state = {state[56:0], scrambled[index]};
    end
    scrambler[lane] = state;
    return {scrambled, 2'b01};
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_word
    initial begin
      scrambler[lane] = '1;
      line_bits[lane] = '0;
      line_count[lane] = 0;
      rx_word[lane] = '0;
      forever begin
        @(negedge rx_clk[lane]);
        if (line_count[lane] < 64) begin
          line_bits[lane] = line_bits[lane] | (130'(idle_block(lane)) << line_count[lane]);
          line_count[lane] += 66;
        end
        rx_word[lane] = line_bits[lane][63:0];
        line_bits[lane] = line_bits[lane] >> 64;
        line_count[lane] -= 64;
      end
    end
  end

  // DESIGN
  logic [3:0][63:0] tx_word;
  logic [75:0]      scan_out;

  zaratite_jam dut (
    .core_clk   (core_clk),
    .core_rst_n (reset_n[0]),
    .tx_clk     (tx_clk),
    .tx_rst_n   (reset_n[1]),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .rx_rst_n0  (reset_n[2]),
    .rx_rst_n1  (reset_n[3]),
    .rx_rst_n2  (reset_n[4]),
    .rx_rst_n3  (reset_n[5]),
    .rx_word0   (rx_word[0]),
    .rx_word1   (rx_word[1]),
    .rx_word2   (rx_word[2]),
    .rx_word3   (rx_word[3]),
    .tx_word0   (tx_word[0]),
    .tx_word1   (tx_word[1]),
    .tx_word2   (tx_word[2]),
    .tx_word3   (tx_word[3]),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (76'd0),
    .scan_out   (scan_out)
  );

  // CONTROL SIGNALS
  // Every output of the top, and the valid, enable, request, grant and deny signals at each lane's ports.
  localparam string LANE_CONTROL_NAMES [LANE_CONTROLS] = '{
    "cfg_valid", "cfg_fcs_valid", "dup_ce", "dup_we", "tmpl_ce", "tmpl_req", "rx_ref_valid", "tx_ref_valid",
    "cfg_rd_valid", "reg_wr_en", "reg_rd_en", "tmpl_grant", "tmpl_deny"};

  string control_name [CONTROLS];
  logic  control_unknown [CONTROLS];
  real   first_unknown [CONTROLS];
  int    unknown_samples [CONTROLS];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int control = 0; control < LANE_CONTROLS; control++) begin
        control_name[LANE_CONTROLS * lane + control] = $sformatf("u_lane%0d.%s", lane, LANE_CONTROL_NAMES[control]);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      control_name[4 * LANE_CONTROLS + lane] = $sformatf("tx_word%0d", lane);
    end
    control_name[4 * LANE_CONTROLS + 4] = "scan_out";
  end

  // Bit k of a lane's vector is the control named k.
  `define LANE_CONTROL_BITS(lane) { \
    dut.u_lane``lane.tmpl_deny, dut.u_lane``lane.tmpl_grant, dut.u_lane``lane.reg_rd_en, \
    dut.u_lane``lane.reg_wr_en, dut.u_lane``lane.cfg_rd_valid, dut.u_lane``lane.tx_ref_valid, \
    dut.u_lane``lane.rx_ref_valid, dut.u_lane``lane.tmpl_req, dut.u_lane``lane.tmpl_ce, \
    dut.u_lane``lane.dup_we, dut.u_lane``lane.dup_ce, dut.u_lane``lane.cfg_fcs_valid, \
    dut.u_lane``lane.cfg_valid}

  logic [3:0][LANE_CONTROLS-1:0] lane_controls;
  logic [3:0]                    lane_locked;

  assign lane_controls[0] = `LANE_CONTROL_BITS(0);
  assign lane_controls[1] = `LANE_CONTROL_BITS(1);
  assign lane_controls[2] = `LANE_CONTROL_BITS(2);
  assign lane_controls[3] = `LANE_CONTROL_BITS(3);
  assign lane_locked = {dut.u_lane3.u_block_lock.locked, dut.u_lane2.u_block_lock.locked,
                        dut.u_lane1.u_block_lock.locked, dut.u_lane0.u_block_lock.locked};

  task automatic sample_controls();
    for (int lane = 0; lane < 4; lane++) begin
      for (int control = 0; control < LANE_CONTROLS; control++) begin
        control_unknown[LANE_CONTROLS * lane + control] = $isunknown(lane_controls[lane][control]);
      end
      control_unknown[4 * LANE_CONTROLS + lane] = $isunknown(tx_word[lane]);
    end
    control_unknown[4 * LANE_CONTROLS + 4] = $isunknown(scan_out);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown[index]) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end
  endtask

  // Samples fall between the edges of every clock: on each falling core edge and each falling tx edge.
  logic checking = 1'b0;
  int   samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      sample_controls();
      samples++;
    end
  end

  always @(negedge tx_clk) begin
    if (checking) begin
      sample_controls();
    end
  end

  // SEQUENCE
  // Every reset is asserted from the start and released in turn. Each is then pulsed alone while the others
  // stay released, and the control signals are sampled throughout.
  task automatic pulse(int which);
    $display("RESET NOTE %s pulsed at %0.1f ns", RESET_NAMES[which], $realtime);
    reset_n[which] = 1'b0;
    #(RESET_PULSE);
    reset_n[which] = 1'b1;
    #(RUN_AFTER_RESET);
  endtask

  initial begin
    #(RESET_PULSE);
    for (int which = 0; which < RESETS; which++) begin
      reset_n[which] = 1'b1;
      #(1.7);
    end
    $display("RESET NOTE every reset released by %0.1f ns", $realtime);
    #(SETTLE);
    checking = 1'b1;
    $display("RESET NOTE sampling from %0.1f ns", $realtime);
    #(RUN_AFTER_RESET);
    for (int which = 0; which < RESETS; which++) begin
      pulse(which);
    end
    checking = 1'b0;

    for (int lane = 0; lane < 4; lane++) begin
      $display("RESET NOTE u_lane%0d %s block lock at the end", lane,
               lane_locked[lane] === 1'b1 ? "in" : "not in");
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("RESET CLEAN %s", control_name[index]);
      end else begin
        $display("RESET UNKNOWN %s first %0.1f ns samples %0d", control_name[index], first_unknown[index],
                 unknown_samples[index]);
      end
    end
    $display("RESET DONE samples %0d", samples);
    $finish;
  end

endmodule
