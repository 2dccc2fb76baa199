// Frame decoder of the 64b/66b blocks read from the elastic buffer.
module frame_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_active,          // low while the receive side is in reset
  input  logic        in_valid,
  input  logic [77:0] in_entry,           // word index 77:72, bit offset 71:66, block 65:0
  input  logic [19:0] rx_time_ref,
  input  logic [5:0]  rx_ref_count,
  input  logic        rx_ref_valid,

  // frame words
  output logic        fw_valid,
  output logic        fw_first,
  output logic        fw_last,
  output logic [4:0]  fw_index,
  output logic [63:0] fw_data,
  output logic [3:0]  fw_bytes,
  output logic        fw_cfg,
  output logic        fw_cut,
  output logic        fw_closed,          // with fw_last: the frame ends in an error block
  output logic        fw_damaged,         // with fw_last: a block error was seen in the frame

  // delay line entries
  output logic        entry_valid,
  output logic        entry_start,
  output logic [19:0] entry_time,         // pin time of the start or of the word's first byte
  output logic        entry_time_valid,
  output logic [63:0] entry_data,
  output logic [3:0]  entry_bytes,
  output logic        entry_last,
  output logic        entry_closed,
  output logic        entry_error_low,    // bytes 0 to 3 came from an error block
  output logic        entry_error_high,   // bytes 4 to 7 came from an error block
  input  logic [4:0]  entry_index,        // delay line entry that the next entry takes

  // configuration words
  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  output logic        cfg_first,
  output logic        cfg_last,
  output logic [3:0]  cfg_bytes,
  output logic [4:0]  cfg_tag,

  // events
  output logic        frame_started,
  output logic        frame_cut,
  output logic        frame_oversize,
  output logic        block_error
);

  localparam logic [13:0] MAX_BYTES = 14'd9216;
  localparam logic [19:0] BLOCK_TIME = 20'd41;          // 66 bits of 2.482424 ns, in 1/16 ns
  localparam logic [31:0] ROUND = 32'd2048;
  localparam logic [31:0] HALF_BLOCK = 32'd83886;       // 33 bits, in 1/65536 ns

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_START_LANE0 = 3'd1;
  localparam logic [2:0] KIND_START_LANE4 = 3'd2;
  localparam logic [2:0] KIND_TERMINATE = 3'd3;
  localparam logic [2:0] KIND_IDLE = 3'd4;              // idle or ordered set
  localparam logic [2:0] KIND_UNKNOWN = 3'd5;
  localparam logic [2:0] KIND_BAD_HEADER = 3'd6;
  localparam logic [2:0] KIND_MARKER = 3'd7;            // loss of lock

  // STAGE 1: BLOCK CLASS
  logic [65:0] block;
  logic [63:0] payload;
  logic [7:0]  block_type;
  logic [5:0]  tag_index;
  logic [5:0]  tag_offset;
  logic [2:0]  kind;
  logic [2:0]  terminate_bytes;

  assign block = in_entry[65:0];
  assign payload = block[65:2];
  assign block_type = block[9:2];
  assign tag_index = in_entry[77:72];
  assign tag_offset = in_entry[71:66];

  always_comb begin
    terminate_bytes = 3'd0;
    case (block[1:0])
      2'b10:   kind = KIND_DATA;
      2'b00:   kind = KIND_BAD_HEADER;
      2'b11:   kind = KIND_MARKER;
      default: begin
        case (block_type)
          8'h78:   kind = KIND_START_LANE0;
          8'h33,
          8'h66:   kind = KIND_START_LANE4;
          8'h1E,
          8'h2D,
          8'h4B,
          8'h55:   kind = KIND_IDLE;
          8'h87:   kind = KIND_TERMINATE;
          8'h99: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd1;
          end
          8'hAA: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd2;
          end
          8'hB4: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd3;
          end
          8'hCC: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd4;
          end
          8'hD2: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd5;
          end
          8'hE1: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd6;
          end
          8'hFF: begin
            kind = KIND_TERMINATE;
            terminate_bytes = 3'd7;
          end
          default: kind = KIND_UNKNOWN;
        endcase
      end
    endcase
  end

  // Arrival offset from the reference word, in 1/65536 ns: bit count times
  // 2542/4096 of 1/16 ns (2.482424 ns / 64 per bit)
  logic signed [11:0] offset_bits;
  logic signed [23:0] offset_wide;
  logic signed [23:0] offset_product;

  assign offset_bits = signed'({6'(tag_index - rx_ref_count), tag_offset});
  assign offset_wide = 24'(offset_bits);
  assign offset_product = (offset_wide <<< 11) + (offset_wide <<< 9) - (offset_wide <<< 4) - (offset_wide <<< 1);

  logic               block_valid;
  logic [2:0]         block_kind;
  logic [2:0]         block_terminate_bytes;
  logic [63:0]        block_lanes;
  logic signed [23:0] block_product;
  logic [19:0]        block_reference;
  logic               block_reference_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_kind <= KIND_IDLE;
      block_terminate_bytes <= '0;
      block_lanes <= '0;
      block_product <= '0;
      block_reference <= '0;
      block_reference_valid <= 1'b0;
    end else begin
      block_valid <= in_valid;
      if (in_valid) begin
        block_kind <= kind;
        block_terminate_bytes <= terminate_bytes;
        // Lane i of a terminate block is payload byte i + 1
        block_lanes <= (kind == KIND_TERMINATE) ? {8'd0, payload[63:8]} : payload;
        block_product <= offset_product;
        block_reference <= rx_time_ref;
        block_reference_valid <= rx_ref_valid;
      end
    end
  end

  // STAGE 2: FRAME STATE AND WORDS
  logic [19:0] block_time;
  logic [19:0] half_time;
  logic [11:0] unused_fraction;
  logic [11:0] unused_half_fraction;

  assign {block_time, unused_fraction} = {block_reference, 12'd0} + 32'(block_product) + ROUND;
  assign {half_time, unused_half_fraction} = {block_reference, 12'd0} + 32'(block_product) + (ROUND + HALF_BLOCK);

  logic        in_frame;
  logic        lane4_frame;
  logic        discarding;         // rest of an oversize frame
  logic        held_valid;         // lane 0: the last block's word, kept until the next block
  logic [63:0] held_data;
  logic        held_error;
  logic [19:0] held_time;
  logic        carry_valid;        // lane 4: bytes 0 to 3 of the next word
  logic [31:0] carry_data;
  logic        carry_error;
  logic [19:0] carry_time;
  logic [10:0] word_count;
  logic [13:0] byte_count;
  logic        frame_damaged;
  logic        frame_time_valid;
  logic [19:0] start_time;
  logic        reset_pending;      // receive reset while a frame is open
  logic        reference_seen;     // rx_ref_valid in the cycle before
  logic        input_stopped;      // the estimate fell: its words have stopped

  // Items made from one block: at most a closing or finished word, and a
  // start or last word after it
  logic        first_valid;
  logic        first_start;
  logic [63:0] first_data;
  logic [3:0]  first_bytes;
  logic        first_last;
  logic        first_closed;
  logic        first_cut;
  logic        first_error_low;
  logic        first_error_high;
  logic [19:0] first_time;
  logic        second_valid;
  logic        second_start;
  logic [63:0] second_data;
  logic [3:0]  second_bytes;
  logic        second_last;
  logic        second_error_low;
  logic        second_error_high;
  logic [19:0] second_time;

  logic        in_frame_next;
  logic        lane4_frame_next;
  logic        discarding_next;
  logic        held_valid_next;
  logic [63:0] held_data_next;
  logic        held_error_next;
  logic [19:0] held_time_next;
  logic        carry_valid_next;
  logic [31:0] carry_data_next;
  logic        carry_error_next;
  logic [19:0] carry_time_next;
  logic [13:0] byte_count_next;
  logic        frame_damaged_next;
  logic        started;
  logic        cut;
  logic        oversize;
  logic        error_block;

  logic        block_error_data;
  logic [3:0]  lane_bytes;
  logic [3:0]  new_bytes;
  logic [13:0] bytes_after;

  assign block_error_data = (block_kind == KIND_BAD_HEADER) | (block_kind == KIND_UNKNOWN);
  assign lane_bytes = (block_kind == KIND_TERMINATE) ? {1'b0, block_terminate_bytes} : 4'd8;

  // A lane-4 frame takes only lanes 4 to 7 of the block after its start
  always_comb begin
    new_bytes = lane_bytes;
    if (lane4_frame & ~carry_valid) begin
      new_bytes = (lane_bytes > 4'd4) ? lane_bytes - 4'd4 : 4'd0;
    end
  end

  assign bytes_after = byte_count + {10'd0, new_bytes};

  always_comb begin
    first_valid = 1'b0;
    first_start = 1'b0;
    first_data = '0;
    first_bytes = 4'd8;
    first_last = 1'b0;
    first_closed = 1'b0;
    first_cut = 1'b0;
    first_error_low = 1'b0;
    first_error_high = 1'b0;
    first_time = '0;
    second_valid = 1'b0;
    second_start = 1'b0;
    second_data = '0;
    second_bytes = 4'd8;
    second_last = 1'b0;
    second_error_low = 1'b0;
    second_error_high = 1'b0;
    second_time = '0;

    in_frame_next = in_frame;
    lane4_frame_next = lane4_frame;
    discarding_next = discarding;
    held_valid_next = held_valid;
    held_data_next = held_data;
    held_error_next = held_error;
    held_time_next = held_time;
    carry_valid_next = carry_valid;
    carry_data_next = carry_data;
    carry_error_next = carry_error;
    carry_time_next = carry_time;
    byte_count_next = byte_count;
    frame_damaged_next = frame_damaged;
    started = 1'b0;
    cut = 1'b0;
    oversize = 1'b0;
    error_block = 1'b0;

    if (block_valid) begin
      error_block = (block_kind == KIND_UNKNOWN);

      case (block_kind)

        // START: CLOSE ANY OPEN FRAME, OPEN A NEW ONE
        KIND_START_LANE0,
        KIND_START_LANE4: begin
          if (in_frame & ~discarding) begin
            first_valid = 1'b1;
            first_last = 1'b1;
            first_closed = 1'b1;
            error_block = 1'b1;
          end
          in_frame_next = 1'b1;
          lane4_frame_next = (block_kind == KIND_START_LANE4);
          discarding_next = 1'b0;
          held_valid_next = 1'b0;
          carry_valid_next = 1'b0;
          byte_count_next = '0;
          frame_damaged_next = 1'b0;
          started = 1'b1;
        end

        // DATA, AND ERROR BLOCKS TAKEN AS EIGHT DATA BYTES
        KIND_DATA,
        KIND_BAD_HEADER,
        KIND_UNKNOWN: begin
          if (in_frame & ~discarding) begin
            frame_damaged_next = frame_damaged | block_error_data;
            if (bytes_after > MAX_BYTES) begin
              // Keep the first 9,216 bytes and close the frame there
              if (lane4_frame) begin
                first_valid = 1'b1;
                first_data = {block_lanes[31:0], carry_data};
                first_error_low = carry_error;
                first_error_high = block_error_data;
                first_time = carry_time;
              end else begin
                first_valid = 1'b1;
                first_data = held_data;
                first_error_low = held_error;
                first_error_high = held_error;
                first_time = held_time;
              end
              first_last = 1'b1;
              first_closed = 1'b1;
              first_cut = 1'b1;
              cut = 1'b1;
              oversize = 1'b1;
              in_frame_next = 1'b0;
              discarding_next = 1'b1;
            end else if (lane4_frame) begin
              if (carry_valid) begin
                first_valid = 1'b1;
                first_data = {block_lanes[31:0], carry_data};
                first_error_low = carry_error;
                first_error_high = block_error_data;
                first_time = carry_time;
              end
              carry_valid_next = 1'b1;
              carry_data_next = block_lanes[63:32];
              carry_error_next = block_error_data;
              carry_time_next = half_time;
              byte_count_next = bytes_after;
            end else begin
              if (held_valid) begin
                first_valid = 1'b1;
                first_data = held_data;
                first_error_low = held_error;
                first_error_high = held_error;
                first_time = held_time;
              end
              held_valid_next = 1'b1;
              held_data_next = block_lanes;
              held_error_next = block_error_data;
              held_time_next = block_time;
              byte_count_next = bytes_after;
            end
          end
        end

        // TERMINATE
        KIND_TERMINATE: begin
          if (in_frame & ~discarding) begin
            in_frame_next = 1'b0;
            held_valid_next = 1'b0;
            carry_valid_next = 1'b0;
            byte_count_next = bytes_after;
            if (bytes_after > MAX_BYTES) begin
              first_valid = 1'b1;
              if (lane4_frame) begin
                first_data = {block_lanes[31:0], carry_data};
                first_error_low = carry_error;
                first_time = carry_time;
              end else begin
                first_data = held_data;
                first_error_low = held_error;
                first_error_high = held_error;
                first_time = held_time;
              end
              first_last = 1'b1;
              first_closed = 1'b1;
              first_cut = 1'b1;
              cut = 1'b1;
              oversize = 1'b1;
            end else if (lane4_frame) begin
              if (!carry_valid) begin
                // Lanes 0 to 3 still hold the preamble
                if (block_terminate_bytes > 3'd4) begin
                  first_valid = 1'b1;
                  first_data = {32'd0, block_lanes[63:32]};
                  first_bytes = {1'b0, block_terminate_bytes} - 4'd4;
                  first_last = 1'b1;
                  first_time = half_time;
                end
              end else if (block_terminate_bytes > 3'd4) begin
                first_valid = 1'b1;
                first_data = {block_lanes[31:0], carry_data};
                first_error_low = carry_error;
                first_time = carry_time;
                second_valid = 1'b1;
                second_data = {32'd0, block_lanes[63:32]};
                second_bytes = {1'b0, block_terminate_bytes} - 4'd4;
                second_last = 1'b1;
                second_time = half_time;
              end else begin
                first_valid = 1'b1;
                first_data = {block_lanes[31:0], carry_data};
                first_bytes = {1'b0, block_terminate_bytes} + 4'd4;
                first_last = 1'b1;
                first_error_low = carry_error;
                first_time = carry_time;
              end
            end else begin
              if (block_terminate_bytes == 3'd0) begin
                if (held_valid) begin
                  first_valid = 1'b1;
                  first_data = held_data;
                  first_last = 1'b1;
                  first_error_low = held_error;
                  first_error_high = held_error;
                  first_time = held_time;
                end
              end else if (held_valid) begin
                first_valid = 1'b1;
                first_data = held_data;
                first_error_low = held_error;
                first_error_high = held_error;
                first_time = held_time;
                second_valid = 1'b1;
                second_data = block_lanes;
                second_bytes = {1'b0, block_terminate_bytes};
                second_last = 1'b1;
                second_time = block_time;
              end else begin
                first_valid = 1'b1;
                first_data = block_lanes;
                first_bytes = {1'b0, block_terminate_bytes};
                first_last = 1'b1;
                first_time = block_time;
              end
            end
            // A frame of four bytes or less has no data before its FCS and
            // is closed with an error, like one with no byte at all
            if (!first_valid | (bytes_after <= 14'd4)) begin
              first_valid = 1'b1;
              first_last = 1'b1;
              first_closed = 1'b1;
            end
          end
          discarding_next = 1'b0;
        end

        // IDLE OR ORDERED SET, OR A LOSS OF LOCK
        default: begin
          if (in_frame & ~discarding) begin
            first_valid = 1'b1;
            first_last = 1'b1;
            first_closed = 1'b1;
            if (block_kind == KIND_MARKER) begin
              first_cut = 1'b1;
              cut = 1'b1;
            end else begin
              error_block = 1'b1;
            end
          end
          in_frame_next = 1'b0;
          discarding_next = 1'b0;
        end

      endcase

    end else if (reset_pending | (input_stopped & in_frame)) begin

      // RECEIVE RESET OR STOPPED CLOCK: CLOSE THE OPEN FRAME
      first_valid = 1'b1;
      first_last = 1'b1;
      first_closed = 1'b1;
      first_cut = 1'b1;
      cut = 1'b1;
      in_frame_next = 1'b0;
      discarding_next = 1'b0;

    end

    // A closing word takes the pending bytes, or one error byte if none
    if (first_closed & ~first_cut) begin
      first_error_low = 1'b1;
      first_error_high = 1'b1;
    end
    if (first_closed & ~oversize) begin
      if (lane4_frame & carry_valid) begin
        first_data = {32'd0, carry_data};
        first_bytes = 4'd4;
        first_time = carry_time;
      end else if (~lane4_frame & held_valid) begin
        first_data = held_data;
        first_bytes = 4'd8;
        first_time = held_time;
      end else begin
        first_data = '0;
        first_bytes = 4'd1;
        first_time = start_time + BLOCK_TIME;
        first_error_low = 1'b1;
        first_error_high = 1'b1;
      end
    end

    // The start goes after the word that closes the frame before it
    if (started) begin
      if (first_valid) begin
        second_valid = 1'b1;
        second_start = 1'b1;
        second_time = (block_kind == KIND_START_LANE4) ? half_time : block_time;
      end else begin
        first_valid = 1'b1;
        first_start = 1'b1;
        first_time = (block_kind == KIND_START_LANE4) ? half_time : block_time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      lane4_frame <= 1'b0;
      discarding <= 1'b0;
      held_valid <= 1'b0;
      held_data <= '0;
      held_error <= 1'b0;
      held_time <= '0;
      carry_valid <= 1'b0;
      carry_data <= '0;
      carry_error <= 1'b0;
      carry_time <= '0;
      byte_count <= '0;
      frame_damaged <= 1'b0;
      reset_pending <= 1'b0;
      reference_seen <= 1'b0;
      input_stopped <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      lane4_frame <= lane4_frame_next;
      discarding <= discarding_next;
      held_valid <= held_valid_next;
      held_data <= held_data_next;
      held_error <= held_error_next;
      held_time <= held_time_next;
      carry_valid <= carry_valid_next;
      carry_data <= carry_data_next;
      carry_error <= carry_error_next;
      carry_time <= carry_time_next;
      byte_count <= byte_count_next;
      frame_damaged <= frame_damaged_next;
      reset_pending <= ~rx_active & in_frame_next;
      // A receive clock that stops is seen when the estimate falls. The
      // frame still open once the blocks before the stop have been read is
      // cut, and the rest of it is discarded when the clock returns.
      reference_seen <= rx_ref_valid;
      if (reference_seen & ~rx_ref_valid) begin
        input_stopped <= 1'b1;
      end else if (!block_valid) begin
        input_stopped <= 1'b0;
      end
    end
  end

  // START TIME
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (started | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      frame_time_valid <= 1'b0;
      start_time <= '0;
    end else begin
      frame_time_valid <= block_reference_valid;
      start_time <= (block_kind == KIND_START_LANE4) ? half_time : block_time;
    end
  end

  // WORD QUEUE
  // Three places absorb the two items of one block, also with a block in
  // every cycle: a block with two items is followed by one with at most one.
  localparam int ITEM_WIDTH = 107;

  logic [ITEM_WIDTH-1:0] first_item;
  logic [ITEM_WIDTH-1:0] second_item;
  logic [10:0]           first_index;
  logic [10:0]           second_index;
  logic [10:0]           word_count_next;
  logic                  first_damaged;
  logic                  second_damaged;

  always_comb begin
    word_count_next = word_count;
    first_index = word_count;
    if (first_valid & ~first_start) begin
      word_count_next = word_count_next + 11'd1;
    end
    second_index = word_count_next;
    if (second_valid & ~second_start) begin
      word_count_next = word_count_next + 11'd1;
    end
    if (started) begin
      word_count_next = '0;
    end
  end

  // A start's closing word belongs to the frame before it
  logic word_time_valid;

  assign first_damaged = (started ? frame_damaged : frame_damaged_next) | first_closed;
  assign second_damaged = frame_damaged_next;
  assign word_time_valid = frame_time_valid & block_reference_valid;

  // Item: start, data, bytes, last, closed, cut, error low and high,
  // damaged, word index, time, time valid
  assign first_item = {first_start, first_data, first_bytes, first_last, first_closed, first_cut,
                       first_error_low, first_error_high, first_damaged, first_index, first_time,
                       first_start ? block_reference_valid : word_time_valid};
  assign second_item = {second_start, second_data, second_bytes, second_last, 1'b0, 1'b0,
                        second_error_low, second_error_high, second_damaged, second_index, second_time,
                        second_start ? block_reference_valid : word_time_valid};

  logic [2:0][ITEM_WIDTH-1:0] queue;
  logic [1:0]                 queue_count;
  logic                       head_leaves;

  assign head_leaves = (queue_count != 2'd0);

  logic [2:0][ITEM_WIDTH-1:0] queue_next;
  logic [2:0]                 queue_fill;

  always_comb begin
    queue_next = queue;
    queue_fill = {1'b0, queue_count};
    if (head_leaves) begin
      queue_next[0] = queue[1];
      queue_next[1] = queue[2];
      queue_fill = queue_fill - 3'd1;
    end
    for (int i = 0; i < 3; i++) begin
      if (first_valid & (queue_fill == 3'(i))) begin
        queue_next[i] = first_item;
      end
      if (second_valid & first_valid & (queue_fill == 3'(i - 1))) begin
        queue_next[i] = second_item;
      end
    end
    queue_fill = queue_fill + {2'd0, first_valid} + {2'd0, second_valid};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
      word_count <= '0;
    end else begin
      queue <= queue_next;
      queue_count <= (queue_fill > 3'd3) ? 2'd3 : queue_fill[1:0];
      word_count <= word_count_next;
    end
  end

  // HEAD FIELDS
  logic        head_is_start;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_last;
  logic        head_closed;
  logic        head_cut;
  logic        head_error_low;
  logic        head_error_high;
  logic        head_damaged;
  logic [10:0] head_index;
  logic [19:0] head_time;
  logic        head_time_valid;

  assign {head_is_start, head_data, head_bytes, head_last, head_closed, head_cut, head_error_low,
          head_error_high, head_damaged, head_index, head_time, head_time_valid} = queue[0];

  // Bytes 12 and 13 of the frame are bytes 4 and 5 of word 1
  logic cfg_frame;
  logic cfg_word_one;

  assign cfg_word_one = (head_index == 11'd1) & (head_bytes >= 4'd6) & (head_data[47:32] == 16'hB588);

  assign fw_valid = head_leaves & ~head_is_start;
  assign fw_first = (head_index == 11'd0);
  assign fw_last = head_last;
  assign fw_index = (head_index > 11'd31) ? 5'd31 : head_index[4:0];
  assign fw_data = head_data;
  assign fw_bytes = head_bytes;
  assign fw_cfg = (head_index == 11'd1) ? cfg_word_one : cfg_frame & (head_index != 11'd0);
  assign fw_cut = head_cut;
  assign fw_closed = head_closed;
  assign fw_damaged = head_damaged;

  assign entry_valid = head_leaves;
  assign entry_start = head_is_start;
  assign entry_time = head_time;
  assign entry_time_valid = head_time_valid;
  assign entry_data = head_data;
  assign entry_bytes = head_bytes;
  assign entry_last = head_last;
  assign entry_closed = head_closed;
  assign entry_error_low = head_error_low;
  assign entry_error_high = head_error_high;

  // CONFIGURATION PORT
  // Word 0 waits for word 1, whose bytes 12 and 13 tell a configuration
  // frame. From then on every word goes out one cycle after the one before,
  // held one cycle, so that words in back-to-back cycles keep their order.
  logic        zero_last;           // word 0 of the open frame
  logic [63:0] zero_data;
  logic [3:0]  zero_bytes;
  logic [4:0]  zero_tag;
  logic        delayed_valid;       // the word that goes out next cycle
  logic [63:0] delayed_data;
  logic        delayed_first;
  logic        delayed_last;
  logic [3:0]  delayed_bytes;
  logic [4:0]  delayed_tag;
  logic        cfg_word;
  logic        zero_word;
  logic        zero_clk;
  logic        delayed_clk;

  assign cfg_word = fw_valid & (head_index != 11'd0) & fw_cfg;
  assign zero_word = fw_valid & (head_index == 11'd0);

  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (zero_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    if (!rst_n) begin
      zero_last <= 1'b0;
      zero_data <= '0;
      zero_bytes <= '0;
      zero_tag <= '0;
    end else begin
      zero_last <= head_last;
      zero_data <= head_data;
      zero_bytes <= head_bytes;
      zero_tag <= entry_index;
    end
  end

  clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (cfg_word | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    if (!rst_n) begin
      delayed_data <= '0;
      delayed_first <= 1'b0;
      delayed_last <= 1'b0;
      delayed_bytes <= '0;
      delayed_tag <= '0;
    end else begin
      delayed_data <= head_data;
      delayed_first <= 1'b0;
      delayed_last <= head_last;
      delayed_bytes <= head_bytes;
      delayed_tag <= entry_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_frame <= 1'b0;
      delayed_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_data <= '0;
      cfg_first <= 1'b0;
      cfg_last <= 1'b0;
      cfg_bytes <= '0;
      cfg_tag <= '0;
    end else begin
      cfg_valid <= 1'b0;
      delayed_valid <= 1'b0;

      if (zero_word) begin
        cfg_frame <= 1'b0;
      end else if (fw_valid & (head_index == 11'd1)) begin
        cfg_frame <= cfg_word_one;
      end
      if (fw_valid & head_last) begin
        cfg_frame <= 1'b0;
      end

      if (cfg_word & (head_index == 11'd1)) begin
        cfg_valid <= 1'b1;
        cfg_data <= zero_data;
        cfg_first <= 1'b1;
        cfg_last <= zero_last;
        cfg_bytes <= zero_bytes;
        cfg_tag <= zero_tag;
      end else if (delayed_valid) begin
        cfg_valid <= 1'b1;
        cfg_data <= delayed_data;
        cfg_first <= delayed_first;
        cfg_last <= delayed_last;
        cfg_bytes <= delayed_bytes;
        cfg_tag <= delayed_tag;
      end
      if (cfg_word) begin
        delayed_valid <= 1'b1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_cut <= 1'b0;
      frame_oversize <= 1'b0;
      block_error <= 1'b0;
    end else begin
      frame_started <= started;
      frame_cut <= cut;
      frame_oversize <= oversize;
      block_error <= error_block;
    end
  end

endmodule
