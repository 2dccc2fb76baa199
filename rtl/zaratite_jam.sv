// Top level of the four-lane 25GBASE-R inline frame jammer.
module zaratite_jam (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [63:0] rx_word0,
  input  logic [63:0] rx_word1,
  input  logic [63:0] rx_word2,
  input  logic [63:0] rx_word3,
  output logic [63:0] tx_word0,
  output logic [63:0] tx_word1,
  output logic [63:0] tx_word2,
  output logic [63:0] tx_word3,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [75:0] scan_in,
  output logic [75:0] scan_out
);

  // Every consumer of a synchronized reset gets its own copy through the same
  // number of flip-flops, so that all lanes and the top leave reset in one
  // cycle and each copy can be placed next to its consumer.
  localparam int RESET_STAGES = 2;
  localparam int TIME_STAGES = 2;

  logic [3:0]        rx_clk;
  logic [3:0]        rx_rst_n;
  logic [3:0][63:0]  rx_word;
  logic [3:0][63:0]  tx_word;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_word = {rx_word3, rx_word2, rx_word1, rx_word0};
  assign tx_word0 = tx_word[0];
  assign tx_word1 = tx_word[1];
  assign tx_word2 = tx_word[2];
  assign tx_word3 = tx_word[3];

  // RESET SYNCHRONIZERS
  logic       core_reset_synced;
  logic       tx_reset_core_synced;
  logic       tx_reset_synced;
  logic [3:0] rx_reset_core;

  reset_synchronizer u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_synced)
  );

  reset_synchronizer u_tx_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_reset_core_synced)
  );

  reset_synchronizer u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_reset_synced)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_reset
    reset_synchronizer u_rx_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (rx_rst_n[lane]),
      .scan_mode (scan_mode),
      .rst_n_out (rx_reset_core[lane])
    );
  end

  // RESET RETIMING
  logic [3:0] lane_core_rst_n;
  logic [3:0] lane_tx_rst_n_core;
  logic [3:0] lane_tx_rst_n;
  logic       time_rst_n;
  logic       deskew_rst_n;
  logic       deskew_tx_rst_n;
  logic       config_rst_n;
  logic       template_rst_n;
  logic       replica_rst_n;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_core (
      .clk   (core_clk),
      .rst_n (core_reset_synced),
      .d     (1'b1),
      .q     (lane_core_rst_n[lane])
    );

    retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_tx_core (
      .clk   (core_clk),
      .rst_n (tx_reset_core_synced),
      .d     (1'b1),
      .q     (lane_tx_rst_n_core[lane])
    );

    retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_tx (
      .clk   (tx_clk),
      .rst_n (tx_reset_synced),
      .d     (1'b1),
      .q     (lane_tx_rst_n[lane])
    );
  end

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_time_reset (
    .clk   (core_clk),
    .rst_n (core_reset_synced),
    .d     (1'b1),
    .q     (time_rst_n)
  );

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_deskew_reset (
    .clk   (core_clk),
    .rst_n (core_reset_synced),
    .d     (1'b1),
    .q     (deskew_rst_n)
  );

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_deskew_tx_reset (
    .clk   (core_clk),
    .rst_n (tx_reset_core_synced),
    .d     (1'b1),
    .q     (deskew_tx_rst_n)
  );

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_config_reset (
    .clk   (core_clk),
    .rst_n (core_reset_synced),
    .d     (1'b1),
    .q     (config_rst_n)
  );

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_template_reset (
    .clk   (core_clk),
    .rst_n (core_reset_synced),
    .d     (1'b1),
    .q     (template_rst_n)
  );

  retiming_pipeline #(.WIDTH(1), .STAGES(RESET_STAGES)) u_replica_reset (
    .clk   (tx_clk),
    .rst_n (tx_reset_synced),
    .d     (1'b1),
    .q     (replica_rst_n)
  );

  // TIMESTAMP
  logic             time_lo_write;
  logic             time_hi_write;
  logic [31:0]      time_write_data;
  logic             time_lo_read;
  logic [31:0]      timestamp_low;
  logic [15:0]      time_hi_latched;
  logic [15:0]      cycle_count_low;
  logic [3:0][15:0] lane_core_time;
  logic [15:0]      deskew_core_time;

  timestamp_counter u_timestamp_counter (
    .clk             (core_clk),
    .rst_n           (time_rst_n),
    .scan_en         (scan_en),
    .time_lo_write   (time_lo_write),
    .time_hi_write   (time_hi_write),
    .write_data      (time_write_data),
    .time_lo_read    (time_lo_read),
    .timestamp_low   (timestamp_low),
    .time_hi_latched (time_hi_latched),
    .cycle_count_low (cycle_count_low)
  );

  // The deskew controller sees core_time in the same cycle as the lanes.
  for (genvar lane = 0; lane < 4; lane++) begin : g_core_time
    retiming_pipeline #(.WIDTH(16), .STAGES(TIME_STAGES)) u_core_time (
      .clk   (core_clk),
      .rst_n (time_rst_n),
      .d     (cycle_count_low),
      .q     (lane_core_time[lane])
    );
  end

  retiming_pipeline #(.WIDTH(16), .STAGES(TIME_STAGES)) u_deskew_core_time (
    .clk   (core_clk),
    .rst_n (time_rst_n),
    .d     (cycle_count_low),
    .q     (deskew_core_time)
  );

  // TRANSMIT REPLICA
  logic [5:0] replica_count_gray;
  logic [5:0] unused_replica_count;

  tx_word_counter u_tx_word_counter (
    .clk        (tx_clk),
    .rst_n      (replica_rst_n),
    .count      (unused_replica_count),
    .count_gray (replica_count_gray)
  );

  // DESKEW CONTROLLER
  logic [3:0][5:0]  rx_count_gray;
  logic [3:0][19:0] rx_time_ref;
  logic [3:0][5:0]  rx_ref_count;
  logic [3:0]       rx_ref_valid;
  logic [19:0]      tx_slot_time;
  logic [7:0]       tx_slot_ref;
  logic             tx_ref_valid;
  logic [4:0]       deskew_status;

  deskew_controller u_deskew_controller (
    .clk           (core_clk),
    .rst_n         (deskew_rst_n),
    .tx_rst_n      (deskew_tx_rst_n),
    .rx_rst_n      (rx_reset_core),
    .core_time     (deskew_core_time),
    .rx_count_gray (rx_count_gray),
    .tx_count_gray (replica_count_gray),
    .rx_time_ref   (rx_time_ref),
    .rx_ref_count  (rx_ref_count),
    .rx_ref_valid  (rx_ref_valid),
    .tx_slot_time  (tx_slot_time),
    .tx_slot_ref   (tx_slot_ref),
    .tx_ref_valid  (tx_ref_valid),
    .status        (deskew_status)
  );

  // CONFIGURATION DECODER
  logic [3:0]        cfg_valid;
  logic [3:0][63:0]  cfg_data;
  logic [3:0]        cfg_first;
  logic [3:0]        cfg_last;
  logic [3:0][3:0]   cfg_bytes;
  logic [3:0][4:0]   cfg_tag;
  logic [3:0]        cfg_fcs_valid;
  logic [3:0]        cfg_fcs_good;
  logic [3:0]        cfg_rd_valid;
  logic [3:0][4:0]   cfg_rd_tag;
  logic [3:0][31:0]  cfg_rd_data;
  logic [3:0]        reg_wr_en;
  logic [3:0]        reg_rd_en;
  logic [3:0][11:0]  reg_addr;
  logic [3:0][31:0]  reg_wr_data;
  logic [3:0][31:0]  reg_rd_data;
  logic [3:0]        template_valid;
  logic [3:0]        template_first;
  logic [3:0][7:0]   template_address;
  logic [3:0][63:0]  template_data;
  logic [3:0]        template_end;
  logic [3:0]        template_good;
  logic [3:0][11:0]  template_length;
  logic [3:0]        template_refused;
  logic [3:0][31:0]  template_status;

  config_decoder u_config_decoder (
    .clk              (core_clk),
    .rst_n            (config_rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_first        (cfg_first),
    .cfg_last         (cfg_last),
    .cfg_bytes        (cfg_bytes),
    .cfg_tag          (cfg_tag),
    .cfg_fcs_valid    (cfg_fcs_valid),
    .cfg_fcs_good     (cfg_fcs_good),
    .cfg_rd_valid     (cfg_rd_valid),
    .cfg_rd_tag       (cfg_rd_tag),
    .cfg_rd_data      (cfg_rd_data),
    .reg_wr_en        (reg_wr_en),
    .reg_rd_en        (reg_rd_en),
    .reg_addr         (reg_addr),
    .reg_wr_data      (reg_wr_data),
    .reg_rd_data      (reg_rd_data),
    .template_valid   (template_valid),
    .template_first   (template_first),
    .template_address (template_address),
    .template_data    (template_data),
    .template_end     (template_end),
    .template_good    (template_good),
    .template_length  (template_length),
    .template_refused (template_refused),
    .template_status  (template_status),
    .time_lo_write    (time_lo_write),
    .time_hi_write    (time_hi_write),
    .time_write_data  (time_write_data),
    .time_lo_read     (time_lo_read),
    .timestamp_low    (timestamp_low),
    .time_hi_latched  (time_hi_latched),
    .deskew_status    (deskew_status)
  );

  // LANES AND THEIR MEMORIES
  logic [3:0]        dup_ce;
  logic [3:0]        dup_we;
  logic [3:0][7:0]   dup_addr;
  logic [3:0][63:0]  dup_wdata;
  logic [3:0][63:0]  dup_rdata;
  logic [3:0]        tmpl_ce;
  logic [3:0][7:0]   tmpl_addr;
  logic [3:0][63:0]  tmpl_rdata;
  logic [3:0]        tmpl_req;
  logic [3:0]        tmpl_grant;
  logic [3:0]        tmpl_deny;
  logic [3:0][11:0]  tmpl_length;

  logic [3:0]        store_ce;
  logic [3:0]        store_we;
  logic [3:0][7:0]   store_address;
  logic [3:0][63:0]  store_wdata;

  for (genvar lane = 0; lane < 4; lane++) begin : g_template
    template_arbiter u_template_arbiter (
      .clk           (core_clk),
      .rst_n         (template_rst_n),
      .scan_en       (scan_en),
      .lane_read     (tmpl_ce[lane]),
      .lane_address  (tmpl_addr[lane]),
      .request       (tmpl_req[lane]),
      .grant         (tmpl_grant[lane]),
      .deny          (tmpl_deny[lane]),
      .length        (tmpl_length[lane]),
      .write_valid   (template_valid[lane]),
      .write_first   (template_first[lane]),
      .write_address (template_address[lane]),
      .write_data    (template_data[lane]),
      .frame_end     (template_end[lane]),
      .frame_good    (template_good[lane]),
      .frame_length  (template_length[lane]),
      .frame_refused (template_refused[lane]),
      .store_ce      (store_ce[lane]),
      .store_we      (store_we[lane]),
      .store_address (store_address[lane]),
      .store_wdata   (store_wdata[lane]),
      .status        (template_status[lane])
    );
  end

  // Each lane's memories and partition keep the names that the floorplan places.
  sram_256x64 u_template_store0 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_address[0]),
    .wdata (store_wdata[0]),
    .rdata (tmpl_rdata[0])
  );

  sram_256x64 u_dup_buffer0 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (dup_ce[0]),
    .we    (dup_we[0]),
    .addr  (dup_addr[0]),
    .wdata (dup_wdata[0]),
    .rdata (dup_rdata[0])
  );

  sram_256x64 u_template_store1 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_address[1]),
    .wdata (store_wdata[1]),
    .rdata (tmpl_rdata[1])
  );

  sram_256x64 u_dup_buffer1 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (dup_ce[1]),
    .we    (dup_we[1]),
    .addr  (dup_addr[1]),
    .wdata (dup_wdata[1]),
    .rdata (dup_rdata[1])
  );

  sram_256x64 u_template_store2 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (store_ce[2]),
    .we    (store_we[2]),
    .addr  (store_address[2]),
    .wdata (store_wdata[2]),
    .rdata (tmpl_rdata[2])
  );

  sram_256x64 u_dup_buffer2 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (dup_ce[2]),
    .we    (dup_we[2]),
    .addr  (dup_addr[2]),
    .wdata (dup_wdata[2]),
    .rdata (dup_rdata[2])
  );

  sram_256x64 u_template_store3 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (store_ce[3]),
    .we    (store_we[3]),
    .addr  (store_address[3]),
    .wdata (store_wdata[3]),
    .rdata (tmpl_rdata[3])
  );

  sram_256x64 u_dup_buffer3 (
    .clk   (core_clk),
    .test_enable (scan_en),
    .ce    (dup_ce[3]),
    .we    (dup_we[3]),
    .addr  (dup_addr[3]),
    .wdata (dup_wdata[3]),
    .rdata (dup_rdata[3])
  );

  jam_lane u_lane0 (
    .rx_clk          (rx_clk[0]),
    .rx_rst_n        (rx_rst_n[0]),
    .rx_word         (rx_word[0]),
    .tx_word         (tx_word[0]),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .core_rst_n_sync (lane_core_rst_n[0]),
    .tx_rst_n_core   (lane_tx_rst_n_core[0]),
    .tx_rst_n_sync   (lane_tx_rst_n[0]),
    .core_time       (lane_core_time[0]),
    .rx_count_gray   (rx_count_gray[0]),
    .rx_time_ref     (rx_time_ref[0]),
    .rx_ref_count    (rx_ref_count[0]),
    .rx_ref_valid    (rx_ref_valid[0]),
    .tx_slot_time    (tx_slot_time),
    .tx_slot_ref     (tx_slot_ref),
    .tx_ref_valid    (tx_ref_valid),
    .cfg_valid       (cfg_valid[0]),
    .cfg_data        (cfg_data[0]),
    .cfg_first       (cfg_first[0]),
    .cfg_last        (cfg_last[0]),
    .cfg_bytes       (cfg_bytes[0]),
    .cfg_tag         (cfg_tag[0]),
    .cfg_fcs_valid   (cfg_fcs_valid[0]),
    .cfg_fcs_good    (cfg_fcs_good[0]),
    .cfg_rd_valid    (cfg_rd_valid[0]),
    .cfg_rd_tag      (cfg_rd_tag[0]),
    .cfg_rd_data     (cfg_rd_data[0]),
    .reg_wr_en       (reg_wr_en[0]),
    .reg_rd_en       (reg_rd_en[0]),
    .reg_addr        (reg_addr[0]),
    .reg_wr_data     (reg_wr_data[0]),
    .reg_rd_data     (reg_rd_data[0]),
    .dup_ce          (dup_ce[0]),
    .dup_we          (dup_we[0]),
    .dup_addr        (dup_addr[0]),
    .dup_wdata       (dup_wdata[0]),
    .dup_rdata       (dup_rdata[0]),
    .tmpl_ce         (tmpl_ce[0]),
    .tmpl_addr       (tmpl_addr[0]),
    .tmpl_rdata      (tmpl_rdata[0]),
    .tmpl_req        (tmpl_req[0]),
    .tmpl_grant      (tmpl_grant[0]),
    .tmpl_deny       (tmpl_deny[0]),
    .tmpl_length     (tmpl_length[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:0]),
    .scan_out        (scan_out[15:0])
  );

  jam_lane u_lane1 (
    .rx_clk          (rx_clk[1]),
    .rx_rst_n        (rx_rst_n[1]),
    .rx_word         (rx_word[1]),
    .tx_word         (tx_word[1]),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .core_rst_n_sync (lane_core_rst_n[1]),
    .tx_rst_n_core   (lane_tx_rst_n_core[1]),
    .tx_rst_n_sync   (lane_tx_rst_n[1]),
    .core_time       (lane_core_time[1]),
    .rx_count_gray   (rx_count_gray[1]),
    .rx_time_ref     (rx_time_ref[1]),
    .rx_ref_count    (rx_ref_count[1]),
    .rx_ref_valid    (rx_ref_valid[1]),
    .tx_slot_time    (tx_slot_time),
    .tx_slot_ref     (tx_slot_ref),
    .tx_ref_valid    (tx_ref_valid),
    .cfg_valid       (cfg_valid[1]),
    .cfg_data        (cfg_data[1]),
    .cfg_first       (cfg_first[1]),
    .cfg_last        (cfg_last[1]),
    .cfg_bytes       (cfg_bytes[1]),
    .cfg_tag         (cfg_tag[1]),
    .cfg_fcs_valid   (cfg_fcs_valid[1]),
    .cfg_fcs_good    (cfg_fcs_good[1]),
    .cfg_rd_valid    (cfg_rd_valid[1]),
    .cfg_rd_tag      (cfg_rd_tag[1]),
    .cfg_rd_data     (cfg_rd_data[1]),
    .reg_wr_en       (reg_wr_en[1]),
    .reg_rd_en       (reg_rd_en[1]),
    .reg_addr        (reg_addr[1]),
    .reg_wr_data     (reg_wr_data[1]),
    .reg_rd_data     (reg_rd_data[1]),
    .dup_ce          (dup_ce[1]),
    .dup_we          (dup_we[1]),
    .dup_addr        (dup_addr[1]),
    .dup_wdata       (dup_wdata[1]),
    .dup_rdata       (dup_rdata[1]),
    .tmpl_ce         (tmpl_ce[1]),
    .tmpl_addr       (tmpl_addr[1]),
    .tmpl_rdata      (tmpl_rdata[1]),
    .tmpl_req        (tmpl_req[1]),
    .tmpl_grant      (tmpl_grant[1]),
    .tmpl_deny       (tmpl_deny[1]),
    .tmpl_length     (tmpl_length[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:16]),
    .scan_out        (scan_out[31:16])
  );

  jam_lane u_lane2 (
    .rx_clk          (rx_clk[2]),
    .rx_rst_n        (rx_rst_n[2]),
    .rx_word         (rx_word[2]),
    .tx_word         (tx_word[2]),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .core_rst_n_sync (lane_core_rst_n[2]),
    .tx_rst_n_core   (lane_tx_rst_n_core[2]),
    .tx_rst_n_sync   (lane_tx_rst_n[2]),
    .core_time       (lane_core_time[2]),
    .rx_count_gray   (rx_count_gray[2]),
    .rx_time_ref     (rx_time_ref[2]),
    .rx_ref_count    (rx_ref_count[2]),
    .rx_ref_valid    (rx_ref_valid[2]),
    .tx_slot_time    (tx_slot_time),
    .tx_slot_ref     (tx_slot_ref),
    .tx_ref_valid    (tx_ref_valid),
    .cfg_valid       (cfg_valid[2]),
    .cfg_data        (cfg_data[2]),
    .cfg_first       (cfg_first[2]),
    .cfg_last        (cfg_last[2]),
    .cfg_bytes       (cfg_bytes[2]),
    .cfg_tag         (cfg_tag[2]),
    .cfg_fcs_valid   (cfg_fcs_valid[2]),
    .cfg_fcs_good    (cfg_fcs_good[2]),
    .cfg_rd_valid    (cfg_rd_valid[2]),
    .cfg_rd_tag      (cfg_rd_tag[2]),
    .cfg_rd_data     (cfg_rd_data[2]),
    .reg_wr_en       (reg_wr_en[2]),
    .reg_rd_en       (reg_rd_en[2]),
    .reg_addr        (reg_addr[2]),
    .reg_wr_data     (reg_wr_data[2]),
    .reg_rd_data     (reg_rd_data[2]),
    .dup_ce          (dup_ce[2]),
    .dup_we          (dup_we[2]),
    .dup_addr        (dup_addr[2]),
    .dup_wdata       (dup_wdata[2]),
    .dup_rdata       (dup_rdata[2]),
    .tmpl_ce         (tmpl_ce[2]),
    .tmpl_addr       (tmpl_addr[2]),
    .tmpl_rdata      (tmpl_rdata[2]),
    .tmpl_req        (tmpl_req[2]),
    .tmpl_grant      (tmpl_grant[2]),
    .tmpl_deny       (tmpl_deny[2]),
    .tmpl_length     (tmpl_length[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[47:32]),
    .scan_out        (scan_out[47:32])
  );

  jam_lane u_lane3 (
    .rx_clk          (rx_clk[3]),
    .rx_rst_n        (rx_rst_n[3]),
    .rx_word         (rx_word[3]),
    .tx_word         (tx_word[3]),
    .core_clk        (core_clk),
    .tx_clk          (tx_clk),
    .core_rst_n_sync (lane_core_rst_n[3]),
    .tx_rst_n_core   (lane_tx_rst_n_core[3]),
    .tx_rst_n_sync   (lane_tx_rst_n[3]),
    .core_time       (lane_core_time[3]),
    .rx_count_gray   (rx_count_gray[3]),
    .rx_time_ref     (rx_time_ref[3]),
    .rx_ref_count    (rx_ref_count[3]),
    .rx_ref_valid    (rx_ref_valid[3]),
    .tx_slot_time    (tx_slot_time),
    .tx_slot_ref     (tx_slot_ref),
    .tx_ref_valid    (tx_ref_valid),
    .cfg_valid       (cfg_valid[3]),
    .cfg_data        (cfg_data[3]),
    .cfg_first       (cfg_first[3]),
    .cfg_last        (cfg_last[3]),
    .cfg_bytes       (cfg_bytes[3]),
    .cfg_tag         (cfg_tag[3]),
    .cfg_fcs_valid   (cfg_fcs_valid[3]),
    .cfg_fcs_good    (cfg_fcs_good[3]),
    .cfg_rd_valid    (cfg_rd_valid[3]),
    .cfg_rd_tag      (cfg_rd_tag[3]),
    .cfg_rd_data     (cfg_rd_data[3]),
    .reg_wr_en       (reg_wr_en[3]),
    .reg_rd_en       (reg_rd_en[3]),
    .reg_addr        (reg_addr[3]),
    .reg_wr_data     (reg_wr_data[3]),
    .reg_rd_data     (reg_rd_data[3]),
    .dup_ce          (dup_ce[3]),
    .dup_we          (dup_we[3]),
    .dup_addr        (dup_addr[3]),
    .dup_wdata       (dup_wdata[3]),
    .dup_rdata       (dup_rdata[3]),
    .tmpl_ce         (tmpl_ce[3]),
    .tmpl_addr       (tmpl_addr[3]),
    .tmpl_rdata      (tmpl_rdata[3]),
    .tmpl_req        (tmpl_req[3]),
    .tmpl_grant      (tmpl_grant[3]),
    .tmpl_deny       (tmpl_deny[3]),
    .tmpl_length     (tmpl_length[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[63:48]),
    .scan_out        (scan_out[63:48])
  );

  // TOP SCAN CHAINS
  // Chains 64 to 75 are stitched after synthesis.
  logic [11:0] unused_scan_in;

  assign unused_scan_in = scan_in[75:64];
  assign scan_out[75:64] = '0;

endmodule
