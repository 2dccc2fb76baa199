// Decision unit of one lane: frame matchers, trigger sequencer and lane registers.
module frame_decision #(
  parameter int NUM_MATCHERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fw_valid,
  input  logic        fw_first,
  input  logic        fw_last,        // holds the frame's last byte
  input  logic [4:0]  fw_index,
  input  logic [63:0] fw_data,
  input  logic [3:0]  fw_bytes,
  input  logic        fw_cfg,         // valid from word 1 on
  input  logic        fw_cut,         // with fw_last
  output logic        dec_valid,
  output logic [2:0]  dec_action,
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wr_data,
  output logic [31:0] reg_rd_data,
  output logic        jam_enable,
  output logic [11:0] truncate_length,
  input  logic [16:0] events,
  input  logic        block_lock,
  input  logic        rx_ref_valid,
  input  logic        tx_ref_valid
);

  localparam logic [4:0] DECISION_WORD = 5'd16;

  // FRAME WORD REGISTERS
  // A frame is decided on word 16, or on its last word if it ends earlier.
  // Configuration frames and frames cut by then pass.
  logic        word_valid;
  logic [4:0]  word_index;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_cfg;
  logic        word_decide;
  logic        word_pass;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_decide <= 1'b0;
      word_pass <= 1'b0;
    end else begin
      word_valid <= fw_valid;
      word_decide <= fw_valid & ((fw_index == DECISION_WORD) | (fw_last & (fw_index < DECISION_WORD)));
      word_pass <= (fw_cfg & ~fw_first) | (fw_cut & fw_last);
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fw_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_index <= '0;
      word_data <= '0;
      word_bytes <= '0;
      word_cfg <= 1'b0;
    end else begin
      word_index <= fw_index;
      word_data <= fw_data;
      word_bytes <= fw_bytes;
      word_cfg <= fw_cfg & ~fw_first;
    end
  end

  // DECISION STROBE
  // Delayed by the two matcher stages, so that it meets the hits. The first
  // stage also tells the matchers where each frame ends.
  logic [1:0] decide_delay;
  logic [1:0] pass_delay;
  logic       frame_cfg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_delay <= '0;
      pass_delay <= '0;
      frame_cfg <= 1'b0;
    end else begin
      decide_delay <= {decide_delay[0], word_decide};
      pass_delay <= {pass_delay[0], word_pass};
      frame_cfg <= word_cfg;
    end
  end

  // LANE REGISTERS
  logic                          restart;
  logic [NUM_MATCHERS-1:0]       match_enable;
  logic [NUM_MATCHERS-1:0][7:0]  match_offset;
  logic [NUM_MATCHERS-1:0][63:0] match_mask;
  logic [NUM_MATCHERS-1:0][63:0] match_value;
  logic [NUM_MATCHERS-1:0][31:0] match_hits;
  logic [3:0][NUM_MATCHERS-1:0]  stage_and;
  logic [3:0][NUM_MATCHERS-1:0]  stage_or;
  logic [3:0][15:0]              stage_threshold;
  logic [3:0][2:0]               stage_action;
  logic [3:0][1:0]               stage_next;
  logic [1:0]                    stage;
  logic [3:0][15:0]              stage_count;
  logic [3:0]                    threshold_write;

  lane_registers #(
    .NUM_MATCHERS (NUM_MATCHERS)
  ) u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_wr_en       (reg_wr_en),
    .reg_rd_en       (reg_rd_en),
    .reg_addr        (reg_addr),
    .reg_wr_data     (reg_wr_data),
    .reg_rd_data     (reg_rd_data),
    .jam_enable      (jam_enable),
    .restart         (restart),
    .truncate_length (truncate_length),
    .block_lock      (block_lock),
    .rx_ref_valid    (rx_ref_valid),
    .tx_ref_valid    (tx_ref_valid),
    .events          (events),
    .match_enable    (match_enable),
    .match_offset    (match_offset),
    .match_mask      (match_mask),
    .match_value     (match_value),
    .match_hits      (match_hits),
    .stage_and       (stage_and),
    .stage_or        (stage_or),
    .stage_threshold (stage_threshold),
    .stage_action    (stage_action),
    .stage_next      (stage_next),
    .threshold_write (threshold_write),
    .stage           (stage),
    .stage_count     (stage_count)
  );

  // MATCHERS
  logic [NUM_MATCHERS-1:0] hits;

  for (genvar m = 0; m < NUM_MATCHERS; m++) begin : g_matcher
    frame_matcher u_matcher (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .word_valid  (word_valid),
      .word_index  (word_index),
      .word_data   (word_data),
      .word_bytes  (word_bytes),
      .frame_end   (decide_delay[0]),
      .frame_cfg   (frame_cfg),
      .enable      (match_enable[m]),
      .offset      (match_offset[m]),
      .mask        (match_mask[m]),
      .value       (match_value[m]),
      .hit         (hits[m]),
      .hit_count   (match_hits[m])
    );
  end

  // SEQUENCER
  trigger_sequencer #(
    .NUM_MATCHERS (NUM_MATCHERS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_valid     (decide_delay[1]),
    .frame_pass      (pass_delay[1]),
    .hits            (hits),
    .jam_enable      (jam_enable),
    .restart         (restart),
    .threshold_write (threshold_write),
    .stage_and       (stage_and),
    .stage_or        (stage_or),
    .stage_threshold (stage_threshold),
    .stage_action    (stage_action),
    .stage_next      (stage_next),
    .dec_valid       (dec_valid),
    .dec_action      (dec_action),
    .stage           (stage),
    .stage_count     (stage_count)
  );

endmodule
