// One lane of the jammer, from its receive SerDes words to its transmit words.
module jam_lane #(
  parameter int NUM_MATCHERS = 4
) (
  // west edge
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_word,

  // east edge
  output logic [63:0] tx_word,

  // south edge
  input  logic        core_clk,
  input  logic        tx_clk,
  input  logic        core_rst_n_sync,
  input  logic        tx_rst_n_core,
  input  logic        tx_rst_n_sync,
  input  logic [15:0] core_time,
  output logic [5:0]  rx_count_gray,
  input  logic [19:0] rx_time_ref,
  input  logic [5:0]  rx_ref_count,
  input  logic        rx_ref_valid,
  input  logic [19:0] tx_slot_time,
  input  logic [7:0]  tx_slot_ref,
  input  logic        tx_ref_valid,
  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic        cfg_first,
  output logic        cfg_last,
  output logic [3:0]  cfg_bytes,
  output logic [4:0]  cfg_tag,
  output logic        cfg_fcs_valid,
  output logic        cfg_fcs_good,
  input  logic        cfg_rd_valid,
  input  logic [4:0]  cfg_rd_tag,
  input  logic [31:0] cfg_rd_data,
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wr_data,
  output logic [31:0] reg_rd_data,
  output logic        dup_ce,
  output logic        dup_we,
  output logic [7:0]  dup_addr,
  output logic [63:0] dup_wdata,
  input  logic [63:0] dup_rdata,
  output logic        tmpl_ce,
  output logic [7:0]  tmpl_addr,
  input  logic [63:0] tmpl_rdata,
  output logic        tmpl_req,
  input  logic        tmpl_grant,
  input  logic        tmpl_deny,
  input  logic [11:0] tmpl_length,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // LATENCY
  // Each entry leaves the delay line at its own arrival plus the release
  // delay and reaches the tx buffer 5 cycles later. 70 ns lies between
  // 68.8 ns, which a decision on word 16 needs at the worst phase, and
  // 71.2 ns, beyond which a block can reach the transmit side after its slot.
  localparam logic [19:0] LATENCY = 20'd1552;          // 97 ns from a start's arrival to its slot, in 1/16 ns
  localparam logic [19:0] RELEASE_DELAY = 20'd1120;    // 70 ns, in 1/16 ns
  localparam logic [15:0] CORE_TIME_LAG = 16'd1;       // core_time reaches the lane registers a cycle late

  // RESETS
  // Each end of a crossing is reset by its own domain's reset and by the
  // other domain's reset synchronized into its clock. Block lock, the
  // gearbox's block position and the descrambler belong to the receive
  // domain alone, so a core reset leaves them; the word count restarts.
  logic rx_own_rst_n;               // rx_rst_n in rx_clk
  logic core_reset_copy;            // core reset, one register before the crossing
  logic core_rst_n_rx;              // core reset in rx_clk
  logic rx_rst_n_core;              // rx_rst_n in core_clk
  logic rx_domain_rst_n;
  logic buffer_read_rst_n;
  logic transmit_write_rst_n;

  reset_synchronizer u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_own_rst_n)
  );

  // The crossing starts from a register of its own, so that the core reset
  // pin of the lane is used only as a synchronous reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_copy <= 1'b0;
    end else begin
      core_reset_copy <= 1'b1;
    end
  end

  reset_synchronizer u_core_reset_rx_sync (
    .clk       (rx_clk),
    .rst_n_in  (core_reset_copy),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_rx)
  );

  reset_synchronizer u_rx_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_rst_n_core)
  );

  assign rx_domain_rst_n = rx_own_rst_n & core_rst_n_rx;
  assign buffer_read_rst_n = core_rst_n_sync & rx_rst_n_core;
  assign transmit_write_rst_n = core_rst_n_sync & tx_rst_n_core;

  // RECEIVE DOMAIN
  logic        gearbox_valid;
  logic [65:0] gearbox_block;
  logic [5:0]  gearbox_index;
  logic [5:0]  gearbox_offset;
  logic        locked;
  logic        slip;
  logic        bad_header;
  logic        lock_lost;
  logic        descrambled_valid;
  logic [65:0] descrambled_block;
  logic [11:0] descrambled_tag;

  rx_gearbox u_rx_gearbox (
    .clk             (rx_clk),
    .rst_n           (rx_own_rst_n),
    .count_rst_n     (rx_domain_rst_n),
    .word_in         (rx_word),
    .slip            (slip),
    .block_valid     (gearbox_valid),
    .block           (gearbox_block),
    .block_index     (gearbox_index),
    .block_offset    (gearbox_offset),
    .word_count_gray (rx_count_gray)
  );

  block_lock u_block_lock (
    .clk         (rx_clk),
    .rst_n       (rx_own_rst_n),
    .block_valid (gearbox_valid),
    .header      (gearbox_block[1:0]),
    .locked      (locked),
    .slip        (slip),
    .bad_header  (bad_header),
    .lock_lost   (lock_lost)
  );

  rx_descrambler u_rx_descrambler (
    .clk       (rx_clk),
    .rst_n     (rx_own_rst_n),
    .in_valid  (gearbox_valid),
    .in_block  (gearbox_block),
    .in_tag    ({gearbox_index, gearbox_offset}),
    .out_valid (descrambled_valid),
    .out_block (descrambled_block),
    .out_tag   (descrambled_tag)
  );

  // ELASTIC BUFFER WRITE
  // Only blocks of locked periods are written. A loss of lock writes a
  // marker entry with sync header 11, so that the decoder closes an open
  // frame in order; received headers 11 are written as 00, both bad.
  logic        block_write;
  logic        marker_request;
  logic        marker_write;
  logic        marker_pending;
  logic [1:0]  written_header;
  logic        buffer_write;
  logic [77:0] buffer_entry;
  logic        unused_overflow;

  assign block_write = descrambled_valid & locked;
  assign marker_request = lock_lost | marker_pending;
  assign marker_write = marker_request & ~block_write;
  assign written_header = (descrambled_block[1:0] == 2'b11) ? 2'b00 : descrambled_block[1:0];
  assign buffer_write = block_write | marker_write;
  assign buffer_entry = marker_write ? {descrambled_tag, 64'd0, 2'b11}
                                     : {descrambled_tag, descrambled_block[65:2], written_header};

  // RECEIVE EVENT TOGGLES
  logic bad_header_toggle;
  logic lock_lost_toggle;

  always_ff @(posedge rx_clk) begin
    if (!rx_domain_rst_n) begin
      marker_pending <= 1'b0;
      bad_header_toggle <= 1'b0;
      lock_lost_toggle <= 1'b0;
    end else begin
      marker_pending <= marker_request & block_write;
      bad_header_toggle <= bad_header_toggle ^ bad_header;
      lock_lost_toggle <= lock_lost_toggle ^ lock_lost;
    end
  end

  logic        buffer_valid;
  logic [77:0] buffer_read;

  rx_elastic_buffer #(
    .WIDTH (78),
    .DEPTH (8)
  ) u_elastic_buffer (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_domain_rst_n),
    .wr_valid (buffer_write),
    .wr_data  (buffer_entry),
    .overflow (unused_overflow),
    .rd_clk   (core_clk),
    .rd_rst_n (buffer_read_rst_n),
    .rd_valid (buffer_valid),
    .rd_data  (buffer_read),
    .scan_en  (scan_en)
  );

  // CORE INPUT REGISTERS
  logic [15:0] core_time_in;
  logic [19:0] rx_time_ref_in;
  logic [5:0]  rx_ref_count_in;
  logic        rx_ref_valid_in;
  logic [19:0] tx_slot_time_in;
  logic [7:0]  tx_slot_ref_in;
  logic        tx_ref_valid_in;
  logic        cfg_rd_valid_in;
  logic [4:0]  cfg_rd_tag_in;
  logic [31:0] cfg_rd_data_in;
  logic        tmpl_grant_in;
  logic        tmpl_deny_in;
  logic [11:0] tmpl_length_in;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_time_in <= '0;
      rx_time_ref_in <= '0;
      rx_ref_count_in <= '0;
      rx_ref_valid_in <= 1'b0;
      tx_slot_time_in <= '0;
      tx_slot_ref_in <= '0;
      tx_ref_valid_in <= 1'b0;
      cfg_rd_valid_in <= 1'b0;
      cfg_rd_tag_in <= '0;
      cfg_rd_data_in <= '0;
      tmpl_grant_in <= 1'b0;
      tmpl_deny_in <= 1'b0;
      tmpl_length_in <= '0;
    end else begin
      core_time_in <= core_time;
      rx_time_ref_in <= rx_time_ref;
      rx_ref_count_in <= rx_ref_count;
      rx_ref_valid_in <= rx_ref_valid;
      tx_slot_time_in <= tx_slot_time;
      tx_slot_ref_in <= tx_slot_ref;
      tx_ref_valid_in <= tx_ref_valid;
      cfg_rd_valid_in <= cfg_rd_valid;
      cfg_rd_tag_in <= cfg_rd_tag;
      cfg_rd_data_in <= cfg_rd_data;
      tmpl_grant_in <= tmpl_grant;
      tmpl_deny_in <= tmpl_deny;
      tmpl_length_in <= tmpl_length;
    end
  end

  // Time of this cycle in 1/16 ns. core_time counts one a cycle, so the value
  // for this cycle follows from last cycle's registered port value.
  logic [19:0] now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      now <= '0;
    end else begin
      now <= {core_time_in + CORE_TIME_LAG + 16'd1, 4'd0};
    end
  end

  // CROSSINGS INTO CORE_CLK
  logic rx_events_rst_n;
  logic tx_events_rst_n;
  logic bad_header_seen;
  logic lock_lost_seen;
  logic locked_core;
  logic late_toggle;
  logic late_seen;
  logic bad_header_last;
  logic lock_lost_last;
  logic late_last;

  assign rx_events_rst_n = core_rst_n_sync & rx_rst_n_core;
  assign tx_events_rst_n = core_rst_n_sync & tx_rst_n_core;

  gray_synchronizer #(.WIDTH(1)) u_bad_header_sync (
    .clk   (core_clk),
    .rst_n (rx_events_rst_n),
    .d     (bad_header_toggle),
    .q     (bad_header_seen)
  );

  gray_synchronizer #(.WIDTH(1)) u_lock_lost_sync (
    .clk   (core_clk),
    .rst_n (rx_events_rst_n),
    .d     (lock_lost_toggle),
    .q     (lock_lost_seen)
  );

  gray_synchronizer #(.WIDTH(1)) u_locked_sync (
    .clk   (core_clk),
    .rst_n (rx_events_rst_n),
    .d     (locked),
    .q     (locked_core)
  );

  gray_synchronizer #(.WIDTH(1)) u_late_sync (
    .clk   (core_clk),
    .rst_n (tx_events_rst_n),
    .d     (late_toggle),
    .q     (late_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!rx_events_rst_n) begin
      bad_header_last <= 1'b0;
      lock_lost_last <= 1'b0;
    end else begin
      bad_header_last <= bad_header_seen;
      lock_lost_last <= lock_lost_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tx_events_rst_n) begin
      late_last <= 1'b0;
    end else begin
      late_last <= late_seen;
    end
  end

  // FRAME DECODER
  logic        fw_valid;
  logic        fw_first;
  logic        fw_last;
  logic [4:0]  fw_index;
  logic [63:0] fw_data;
  logic [3:0]  fw_bytes;
  logic        fw_cfg;
  logic        fw_cut;
  logic        fw_closed;
  logic        fw_damaged;
  logic        entry_valid;
  logic        entry_start;
  logic [19:0] entry_time;
  logic        entry_time_valid;
  logic [63:0] entry_data;
  logic [3:0]  entry_bytes;
  logic        entry_last;
  logic        entry_closed;
  logic        entry_error_low;
  logic        entry_error_high;
  logic [4:0]  entry_index;
  logic        frame_started;
  logic        frame_cut;
  logic        frame_oversize;
  logic        decoder_block_error;

  frame_decoder u_frame_decoder (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .rx_active        (rx_rst_n_core),
    .in_valid         (buffer_valid),
    .in_entry         (buffer_read),
    .rx_time_ref      (rx_time_ref_in),
    .rx_ref_count     (rx_ref_count_in),
    .rx_ref_valid     (rx_ref_valid_in),
    .fw_valid         (fw_valid),
    .fw_first         (fw_first),
    .fw_last          (fw_last),
    .fw_index         (fw_index),
    .fw_data          (fw_data),
    .fw_bytes         (fw_bytes),
    .fw_cfg           (fw_cfg),
    .fw_cut           (fw_cut),
    .fw_closed        (fw_closed),
    .fw_damaged       (fw_damaged),
    .entry_valid      (entry_valid),
    .entry_start      (entry_start),
    .entry_time       (entry_time),
    .entry_time_valid (entry_time_valid),
    .entry_data       (entry_data),
    .entry_bytes      (entry_bytes),
    .entry_last       (entry_last),
    .entry_closed     (entry_closed),
    .entry_error_low  (entry_error_low),
    .entry_error_high (entry_error_high),
    .entry_index      (entry_index),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_first        (cfg_first),
    .cfg_last         (cfg_last),
    .cfg_bytes        (cfg_bytes),
    .cfg_tag          (cfg_tag),
    .frame_started    (frame_started),
    .frame_cut        (frame_cut),
    .frame_oversize   (frame_oversize),
    .block_error      (decoder_block_error)
  );

  // RECEIVED FCS
  logic       fcs_valid;
  logic       fcs_good;
  logic       fcs_cfg;
  logic       fcs_damaged;
  logic       fcs_closed;
  logic       bad_fcs;

  fcs_check #(.TAG_WIDTH(3)) u_fcs_check (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .in_valid  (fw_valid),
    .in_first  (fw_first),
    .in_last   (fw_last),
    .in_bytes  (fw_bytes),
    .in_data   (fw_data),
    .in_tag    ({fw_cfg, fw_damaged, fw_closed}),
    .out_valid (fcs_valid),
    .out_good  (fcs_good),
    .out_tag   ({fcs_cfg, fcs_damaged, fcs_closed})
  );

  assign bad_fcs = fcs_valid & ~fcs_good & ~fcs_closed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      cfg_fcs_valid <= 1'b0;
      cfg_fcs_good <= 1'b0;
    end else begin
      cfg_fcs_valid <= fcs_valid & fcs_cfg;
      cfg_fcs_good <= fcs_good & ~fcs_damaged & ~fcs_closed;
    end
  end

  // DECISION
  logic        dec_valid;
  logic [2:0]  dec_action;
  logic        unused_jam_enable;
  logic [11:0] truncate_length;
  logic [16:0] events;

  frame_decision #(
    .NUM_MATCHERS (NUM_MATCHERS)
  ) u_frame_decision (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .fw_valid        (fw_valid),
    .fw_first        (fw_first),
    .fw_last         (fw_last),
    .fw_index        (fw_index),
    .fw_data         (fw_data),
    .fw_bytes        (fw_bytes),
    .fw_cfg          (fw_cfg),
    .fw_cut          (fw_cut),
    .dec_valid       (dec_valid),
    .dec_action      (dec_action),
    .reg_wr_en       (reg_wr_en),
    .reg_rd_en       (reg_rd_en),
    .reg_addr        (reg_addr),
    .reg_wr_data     (reg_wr_data),
    .reg_rd_data     (reg_rd_data),
    .jam_enable      (unused_jam_enable),
    .truncate_length (truncate_length),
    .events          (events),
    .block_lock      (locked_core),
    .rx_ref_valid    (rx_ref_valid_in),
    .tx_ref_valid    (tx_ref_valid_in)
  );

  // DELAY LINE
  logic        head_valid;
  logic        head_new;
  logic        head_due;
  logic        head_start;
  logic [19:0] head_time;
  logic        head_unsettled;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_last;
  logic        head_closed;
  logic        head_error_low;
  logic        head_error_high;
  logic        pop;
  logic        next_valid;
  logic        next_start;
  logic [3:0]  next_bytes;
  logic        next_last;
  logic        next_closed;
  logic        next_error;

  delay_line #(
    .RELEASE_DELAY (RELEASE_DELAY)
  ) u_delay_line (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .now              (now),
    .write_valid      (entry_valid),
    .write_start      (entry_start),
    .write_time       (entry_time),
    .write_time_valid (entry_time_valid),
    .write_data       (entry_data),
    .write_bytes      (entry_bytes),
    .write_last       (entry_last),
    .write_closed     (entry_closed),
    .write_error_low  (entry_error_low),
    .write_error_high (entry_error_high),
    .write_index      (entry_index),
    .read_data_valid  (cfg_rd_valid_in),
    .read_data_tag    (cfg_rd_tag_in),
    .read_data        (cfg_rd_data_in),
    .head_valid       (head_valid),
    .head_new         (head_new),
    .head_due         (head_due),
    .head_start       (head_start),
    .head_time        (head_time),
    .head_unsettled   (head_unsettled),
    .head_data        (head_data),
    .head_bytes       (head_bytes),
    .head_last        (head_last),
    .head_closed      (head_closed),
    .head_error_low   (head_error_low),
    .head_error_high  (head_error_high),
    .pop              (pop),
    .next_valid       (next_valid),
    .next_start       (next_start),
    .next_bytes       (next_bytes),
    .next_last        (next_last),
    .next_closed      (next_closed),
    .next_error       (next_error)
  );

  // FRAME EDITOR
  logic [4:0]  tx_free;
  logic        tx_write;
  logic [75:0] tx_entry;
  logic        edit_valid;
  logic [1:0]  edit_kind;
  logic [7:0]  edit_slot;
  logic [63:0] edit_data;
  logic [3:0]  edit_bytes;
  logic        edit_first;
  logic        edit_last;
  logic        edit_invert;
  logic        edit_error_low;
  logic        edit_error_high;
  logic        frame_dropped;
  logic        frame_truncated;
  logic        copy_sent;
  logic        template_sent;
  logic        copy_cancelled;
  logic        start_dropped;
  logic        not_settled;
  logic        no_template;
  logic        truncated_bad_fcs;
  logic        slot_moved;

  frame_editor #(
    .LATENCY (LATENCY)
  ) u_frame_editor (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .tx_active         (transmit_write_rst_n),
    .tx_slot_time      (tx_slot_time_in),
    .tx_slot_ref       (tx_slot_ref_in),
    .tx_ref_valid      (tx_ref_valid_in),
    .rx_ref_valid      (rx_ref_valid_in),
    .truncate_length   (truncate_length),
    .dec_valid         (dec_valid),
    .dec_action        (dec_action),
    .fcs_valid         (fcs_valid),
    .fcs_bad           (~fcs_good),
    .head_valid        (head_valid),
    .head_new          (head_new),
    .head_due          (head_due),
    .head_start        (head_start),
    .head_time         (head_time),
    .head_unsettled    (head_unsettled),
    .head_data         (head_data),
    .head_bytes        (head_bytes),
    .head_last         (head_last),
    .head_closed       (head_closed),
    .head_error_low    (head_error_low),
    .head_error_high   (head_error_high),
    .pop               (pop),
    .next_valid        (next_valid),
    .next_start        (next_start),
    .next_bytes        (next_bytes),
    .next_last         (next_last),
    .next_closed       (next_closed),
    .next_error        (next_error),
    .tx_free           (tx_free),
    .tx_written        (tx_write),
    .out_valid         (edit_valid),
    .out_kind          (edit_kind),
    .out_slot          (edit_slot),
    .out_data          (edit_data),
    .out_bytes         (edit_bytes),
    .out_first         (edit_first),
    .out_last          (edit_last),
    .out_invert        (edit_invert),
    .out_error_low     (edit_error_low),
    .out_error_high    (edit_error_high),
    .dup_ce            (dup_ce),
    .dup_we            (dup_we),
    .dup_addr          (dup_addr),
    .dup_wdata         (dup_wdata),
    .dup_rdata         (dup_rdata),
    .tmpl_ce           (tmpl_ce),
    .tmpl_addr         (tmpl_addr),
    .tmpl_req          (tmpl_req),
    .tmpl_rdata        (tmpl_rdata),
    .tmpl_grant        (tmpl_grant_in),
    .tmpl_deny         (tmpl_deny_in),
    .tmpl_length       (tmpl_length_in),
    .frame_dropped     (frame_dropped),
    .frame_truncated   (frame_truncated),
    .copy_sent         (copy_sent),
    .template_sent     (template_sent),
    .copy_cancelled    (copy_cancelled),
    .start_dropped     (start_dropped),
    .not_settled       (not_settled),
    .no_template       (no_template),
    .truncated_bad_fcs (truncated_bad_fcs),
    .slot_moved        (slot_moved)
  );

  // OUTGOING FCS
  // Side: valid, kind, slot, data, data bytes, last, error low and high
  localparam int SIDE_WIDTH = 82;

  logic [SIDE_WIDTH-1:0] edit_side;
  logic [SIDE_WIDTH-1:0] coded_side;
  logic [31:0]           coded_fcs;
  logic                  coded_valid;
  logic [1:0]            coded_kind;
  logic [7:0]            coded_slot;
  logic [63:0]           coded_data;
  logic [3:0]            coded_bytes;
  logic                  coded_last;
  logic                  coded_error_low;
  logic                  coded_error_high;

  assign edit_side = {edit_valid, edit_kind, edit_slot, edit_data, edit_bytes, edit_last, edit_error_low,
                      edit_error_high};

  fcs_generator #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_fcs_generator (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .in_valid  (edit_valid & (edit_kind == 2'd1)),
    .in_first  (edit_first),
    .in_last   (edit_last),
    .in_bytes  (edit_bytes),
    .in_data   (edit_data),
    .in_invert (edit_invert),
    .in_side   (edit_side),
    .out_fcs   (coded_fcs),
    .out_side  (coded_side)
  );

  assign {coded_valid, coded_kind, coded_slot, coded_data, coded_bytes, coded_last, coded_error_low,
          coded_error_high} = coded_side;

  // BLOCK ENCODER
  block_encoder u_block_encoder (
    .clk           (core_clk),
    .rst_n         (transmit_write_rst_n),
    .in_valid      (coded_valid),
    .in_kind       (coded_kind),
    .in_slot       (coded_slot),
    .in_data       (coded_data),
    .in_bytes      (coded_bytes),
    .in_last       (coded_last),
    .in_fcs        (coded_fcs),
    .in_error_low  (coded_error_low),
    .in_error_high (coded_error_high),
    .out_valid     (tx_write),
    .out_entry     (tx_entry)
  );

  // TRANSMIT DOMAIN
  logic        head_ready;
  logic [75:0] head_entry;
  logic        head_taken;
  logic        gearbox_ready;
  logic        scheduled_valid;
  logic [65:0] scheduled_block;
  logic        late;
  logic        scrambled_valid;
  logic [65:0] scrambled_block;
  logic [5:0]  unused_tx_count_gray;

  tx_buffer #(
    .WIDTH (76),
    .DEPTH (16)
  ) u_tx_buffer (
    .wr_clk   (core_clk),
    .wr_rst_n (transmit_write_rst_n),
    .wr_valid (tx_write),
    .wr_data  (tx_entry),
    .wr_free  (tx_free),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n_sync),
    .rd_en    (head_taken),
    .rd_valid (head_ready),
    .rd_data  (head_entry),
    .scan_en  (scan_en)
  );

  tx_scheduler u_tx_scheduler (
    .clk        (tx_clk),
    .rst_n      (tx_rst_n_sync),
    .head_valid (head_ready),
    .head_data  (head_entry),
    .head_pop   (head_taken),
    .out_ready  (gearbox_ready),
    .out_valid  (scheduled_valid),
    .out_block  (scheduled_block),
    .late       (late)
  );

  tx_scrambler u_tx_scrambler (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n_sync),
    .in_valid  (scheduled_valid),
    .in_block  (scheduled_block),
    .out_valid (scrambled_valid),
    .out_block (scrambled_block)
  );

  tx_gearbox u_tx_gearbox (
    .clk             (tx_clk),
    .rst_n           (tx_rst_n_sync),
    .in_valid        (scrambled_valid),
    .in_block        (scrambled_block),
    .in_ready        (gearbox_ready),
    .tx_word         (tx_word),
    .word_count_gray (unused_tx_count_gray)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n_sync) begin
      late_toggle <= 1'b0;
    end else begin
      late_toggle <= late_toggle ^ late;
    end
  end

  // EVENTS
  // BLOCK_ERRORS has two sources. A pulse that meets another waits in a
  // small backlog, so that each counts once.
  logic [1:0] error_backlog;
  logic [2:0] error_total;
  logic       block_errors;

  assign error_total = {1'b0, error_backlog} + {2'd0, bad_header_seen ^ bad_header_last} + {2'd0, decoder_block_error};
  assign block_errors = (error_total != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      error_backlog <= '0;
      events <= '0;
    end else begin
      error_backlog <= (error_total > 3'd4) ? 2'd3 : 2'(error_total - {2'd0, block_errors});
      events <= {frame_oversize,
                 slot_moved,
                 late_seen ^ late_last,
                 lock_lost_seen ^ lock_lost_last,
                 block_errors,
                 truncated_bad_fcs,
                 no_template,
                 not_settled,
                 start_dropped,
                 copy_cancelled,
                 frame_cut,
                 bad_fcs,
                 template_sent,
                 copy_sent,
                 frame_truncated,
                 frame_dropped,
                 frame_started};
    end
  end

  // SCAN
  // Chains are stitched after synthesis.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
