// Parser of the configuration frames that arrive on one lane.
module config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] key,

  input  logic        cfg_valid,
  input  logic [63:0] cfg_data,
  input  logic        cfg_first,
  input  logic        cfg_last,
  input  logic [3:0]  cfg_bytes,
  input  logic [4:0]  cfg_tag,
  input  logic        cfg_fcs_valid,
  input  logic        cfg_fcs_good,

  output logic        read_valid,
  output logic [15:0] read_address,
  output logic [4:0]  read_tag,
  input  logic        read_pop,
  input  logic        read_done,

  output logic        write_valid,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_pop,

  output logic        template_valid,
  output logic        template_first,
  output logic [7:0]  template_address,
  output logic [63:0] template_data,
  output logic        template_end,
  output logic        template_good,
  output logic [11:0] template_length,
  input  logic        template_refused,

  output logic        frame_accepted,
  output logic        frame_rejected,
  output logic        template_rejected
);

  localparam logic [7:0]  KIND_ACCESS = 8'h01;
  localparam logic [7:0]  KIND_TEMPLATE = 8'h02;
  localparam logic [7:0]  OPCODE_WRITE = 8'h01;
  localparam logic [7:0]  OPCODE_READ = 8'h02;
  localparam logic [11:0] FIRST_BODY_WORD = 12'd3;     // bytes 24 to 31
  localparam logic [11:0] LAST_COMMAND_WORD = 12'd18;
  localparam logic [11:0] LAST_TEMPLATE_WORD = 12'd258;
  localparam logic [14:0] HEADER_BYTES = 15'd28;       // bytes 0 to 23 and the FCS
  localparam logic [14:0] MIN_FRAME = 15'd88;          // 60-byte template
  localparam logic [14:0] MAX_FRAME = 15'd2072;        // 2,044-byte template

  // INPUT REGISTERS
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic [3:0]  word_bytes;
  logic [4:0]  word_tag;
  logic        fcs_valid;
  logic        fcs_good;
  logic        judge_now;
  logic        judge_good;

  logic data_clk;

  // Every reader of word_data also needs word_valid, so the data register
  // loads only behind a valid word.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cfg_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_bytes <= '0;
      word_tag <= '0;
      fcs_valid <= 1'b0;
      fcs_good <= 1'b0;
      judge_now <= 1'b0;
      judge_good <= 1'b0;
    end else begin
      word_valid <= cfg_valid;
      word_first <= cfg_first;
      word_last <= cfg_last;
      word_bytes <= cfg_bytes;
      word_tag <= cfg_tag;
      fcs_valid <= cfg_fcs_valid;
      fcs_good <= cfg_fcs_good;
      // One more cycle keeps the judgment behind the frame's last word.
      judge_now <= fcs_valid;
      judge_good <= fcs_good;
    end
  end

  // WORD POSITION
  logic        frame_open;
  logic        word_taken;
  logic [11:0] next_index;
  logic [11:0] word_index;
  logic        abandon;

  logic        word_clk;

  assign word_taken = word_valid & (word_first | frame_open);
  assign word_index = word_first ? 12'd0 : next_index;
  assign abandon = word_valid & word_first & frame_open;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_taken | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      next_index <= '0;
    end else begin
      frame_open <= ~word_last;
      if (word_index != 12'hfff) begin
        next_index <= word_index + 12'd1;
      end
    end
  end

  // HEADER
  logic [15:0] key_high;
  logic        key_ok;
  logic        access_frame;
  logic        template_frame;
  logic        header_word;
  logic        header_good;
  logic [7:0]  kind;
  logic        key_ok_now;
  logic        access_now;
  logic        template_now;

  assign header_word = word_taken & (word_index == 12'd2);
  assign kind = word_data[23:16];
  assign header_good = ({key_high, word_data[7:0], word_data[15:8]} == key) & (~word_last | (word_bytes >= 4'd7));
  assign key_ok_now = header_word ? header_good : key_ok;
  assign access_now = header_word ? header_good & (kind == KIND_ACCESS) : access_frame;
  assign template_now = header_word ? header_good & (kind == KIND_TEMPLATE) : template_frame;

  logic        key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      ((word_taken & (word_index == 12'd1)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key_high <= '0;
    end else begin
      key_high <= {word_data[55:48], word_data[63:56]};
    end
  end

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      key_ok <= 1'b0;
      access_frame <= 1'b0;
      template_frame <= 1'b0;
    end else begin
      key_ok <= key_ok_now & ~word_first;
      access_frame <= access_now & ~word_first;
      template_frame <= template_now & ~word_first;
    end
  end

  // COMMANDS
  // A command is kept until the next word shows that its 8 bytes lie ahead
  // of the FCS.
  logic        command_word;
  logic [7:0]  opcode;
  logic        pending;
  logic        pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_data;
  logic [4:0]  pending_tag;
  logic        confirm;
  logic        read_push;
  logic        read_full;
  logic        write_push;
  logic        write_full;
  logic        write_blocked;
  logic        overflow;
  logic        overflow_now;
  logic        judge_pending;

  assign opcode = word_data[7:0];
  assign command_word = word_taken & access_frame & ~word_last
                      & (word_index >= FIRST_BODY_WORD) & (word_index <= LAST_COMMAND_WORD)
                      & ((opcode == OPCODE_WRITE) | (opcode == OPCODE_READ));
  assign confirm = word_taken & ~word_first & pending & ~(word_last & (word_bytes < 4'd4));
  assign read_push = confirm & ~pending_write & ~read_full;
  assign write_blocked = write_full | judge_pending | overflow;
  assign write_push = confirm & pending_write & ~write_blocked;
  assign overflow_now = (overflow & ~word_first) | (confirm & pending_write & write_blocked);

  logic        command_clk;

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      overflow <= 1'b0;
    end else begin
      pending <= command_word;
      overflow <= overflow_now;
    end
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_address <= '0;
      pending_data <= '0;
      pending_tag <= '0;
    end else begin
      pending_write <= opcode == OPCODE_WRITE;
      pending_address <= {word_data[15:8], word_data[23:16]};
      pending_data <= {word_data[39:32], word_data[47:40], word_data[55:48], word_data[63:56]};
      pending_tag <= word_tag;
    end
  end

  config_read_queue u_read_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (read_push),
    .push_address (pending_address),
    .push_tag     (pending_tag),
    .pop          (read_pop),
    .head_valid   (read_valid),
    .head_address (read_address),
    .head_tag     (read_tag),
    .full         (read_full)
  );

  // TEMPLATE WORDS
  logic template_open;
  logic template_word;
  logic template_clk;

  assign template_word = word_taken & template_frame
                       & (word_index >= FIRST_BODY_WORD) & (word_index <= LAST_TEMPLATE_WORD);

  // The arbiter reads the address and data only behind template_valid.
  clock_gate u_template_gate (
    .clk         (clk),
    .enable      (template_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (!rst_n) begin
      template_address <= '0;
      template_data <= '0;
    end else begin
      template_address <= 8'(word_index - FIRST_BODY_WORD);
      template_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
      template_first <= 1'b0;
      template_open <= 1'b0;
    end else begin
      template_valid <= template_word;
      template_first <= word_index == FIRST_BODY_WORD;
      if (word_taken & word_first) begin
        template_open <= 1'b0;
      end else if (word_taken & template_frame & (word_index == FIRST_BODY_WORD)) begin
        template_open <= 1'b1;
      end
    end
  end

  // FRAME END
  logic [14:0] frame_length;
  logic        judge_key_ok;
  logic        judge_access;
  logic        judge_template;
  logic        judge_started;
  logic        judge_overflow;
  logic        judge_legal;
  logic [11:0] judge_length;
  logic        judge;
  logic        commit;
  logic        stale;
  logic        drop_writes;
  logic        drop_template;

  assign frame_length = {word_index, 3'd0} + 15'(word_bytes);
  assign judge = judge_now & judge_pending;
  assign commit = judge & judge_access & judge_good & ~judge_overflow;

  // A frame that is followed by another before its judgment is dropped
  // without being counted, so that a missing judgment never holds the queue
  // or the template store.
  assign stale = word_taken & word_last & judge_pending & ~judge_now;
  assign drop_writes = (judge & ~commit) | (abandon & ~judge_pending) | stale;
  assign drop_template = (abandon & ~judge_pending & template_open) | (stale & judge_started);

  logic        last_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge_pending <= 1'b0;
    end else if (word_taken & word_last) begin
      judge_pending <= 1'b1;
    end else if (judge) begin
      judge_pending <= 1'b0;
    end
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      ((word_taken & word_last) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      judge_key_ok <= 1'b0;
      judge_access <= 1'b0;
      judge_template <= 1'b0;
      judge_started <= 1'b0;
      judge_overflow <= 1'b0;
      judge_legal <= 1'b0;
      judge_length <= '0;
    end else begin
      judge_key_ok <= key_ok_now & ~word_first;
      judge_access <= access_now & ~word_first;
      judge_template <= template_now & ~word_first;
      judge_started <= template_open;
      judge_overflow <= overflow_now;
      judge_legal <= (frame_length >= MIN_FRAME) & (frame_length <= MAX_FRAME);
      judge_length <= 12'(frame_length - HEADER_BYTES);
    end
  end

  // JUDGMENT
  logic template_end_now;
  logic length_clk;

  assign template_end_now = (judge & judge_template & judge_started) | drop_template;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (template_end_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      template_length <= '0;
    end else begin
      template_length <= judge_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_end <= 1'b0;
      template_good <= 1'b0;
      frame_accepted <= 1'b0;
      frame_rejected <= 1'b0;
      template_rejected <= 1'b0;
    end else begin
      template_end <= template_end_now;
      template_good <= judge & judge_good & judge_legal;
      frame_accepted <= judge & judge_key_ok & judge_good
                      & ((judge_access & ~judge_overflow) | (judge_template & judge_legal & ~template_refused));
      frame_rejected <= judge & judge_key_ok & (~judge_good | (judge_access & judge_overflow));
      template_rejected <= judge & judge_template & (~judge_good | ~judge_legal | template_refused);
    end
  end

  // WRITE QUEUE
  logic write_queue_valid;

  config_write_queue u_write_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (write_push),
    .push_address  (pending_address),
    .push_data     (pending_data),
    .frame_accept  (commit),
    .frame_discard (drop_writes),
    .pop           (write_pop),
    .head_valid    (write_queue_valid),
    .head_address  (write_address),
    .head_data     (write_data),
    .full          (write_full)
  );

  // READ ORDER
  // Writes of a judged frame wait until every read that arrived before the
  // judgment has returned, so that its reads see the values before its writes.
  logic [4:0] reads_open;
  logic [4:0] reads_open_next;
  logic [4:0] reads_owed;

  always_comb begin
    reads_open_next = reads_open;
    if (read_push & ~read_done) begin
      reads_open_next = reads_open + 5'd1;
    end else if (read_done & ~read_push) begin
      reads_open_next = reads_open - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
      reads_owed <= '0;
    end else begin
      reads_open <= reads_open_next;
      if (judge) begin
        reads_owed <= reads_open - 5'(read_done);
      end else if (read_done & (reads_owed != 5'd0)) begin
        reads_owed <= reads_owed - 5'd1;
      end
    end
  end

  assign write_valid = write_queue_valid & (reads_owed == 5'd0);

endmodule
