// Frame editor that applies each frame's decision as its start leaves the delay line.
module frame_editor #(
  parameter logic [19:0] LATENCY = 20'd1552          // start target after arrival, 1/16 ns
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tx_active,                     // core side of the tx buffer out of reset

  // estimates and settings
  input  logic [19:0] tx_slot_time,
  input  logic [7:0]  tx_slot_ref,
  input  logic        tx_ref_valid,
  input  logic        rx_ref_valid,
  input  logic [11:0] truncate_length,

  // one decision and one FCS result per frame, in frame order
  input  logic        dec_valid,
  input  logic [2:0]  dec_action,
  input  logic        fcs_valid,
  input  logic        fcs_bad,

  // delay line
  input  logic        head_valid,
  input  logic        head_new,
  input  logic        head_due,
  input  logic        head_start,
  input  logic [19:0] head_time,
  input  logic        head_unsettled,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_bytes,
  input  logic        head_last,
  input  logic        head_closed,
  input  logic        head_error_low,
  input  logic        head_error_high,
  output logic        pop,
  input  logic        next_valid,
  input  logic        next_start,
  input  logic [3:0]  next_bytes,
  input  logic        next_last,
  input  logic        next_closed,
  input  logic        next_error,

  // tx buffer room
  input  logic [4:0]  tx_free,
  input  logic        tx_written,

  // outgoing items
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [7:0]  out_slot,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,                     // data bytes, 1 to 8
  output logic        out_first,
  output logic        out_last,                      // last data word, the FCS follows
  output logic        out_invert,
  output logic        out_error_low,
  output logic        out_error_high,

  // duplicate buffer
  output logic        dup_ce,
  output logic        dup_we,
  output logic [7:0]  dup_addr,
  output logic [63:0] dup_wdata,
  input  logic [63:0] dup_rdata,

  // template store
  output logic        tmpl_ce,
  output logic [7:0]  tmpl_addr,
  output logic        tmpl_req,
  input  logic [63:0] tmpl_rdata,
  input  logic        tmpl_grant,
  input  logic        tmpl_deny,
  input  logic [11:0] tmpl_length,

  // events
  output logic        frame_dropped,
  output logic        frame_truncated,
  output logic        copy_sent,
  output logic        template_sent,
  output logic        copy_cancelled,
  output logic        start_dropped,
  output logic        not_settled,
  output logic        no_template,
  output logic        truncated_bad_fcs,
  output logic        slot_moved
);

  localparam logic [2:0] ACTION_DROP = 3'd1;
  localparam logic [2:0] ACTION_TRUNCATE = 3'd2;
  localparam logic [2:0] ACTION_DUPLICATE = 3'd3;
  localparam logic [2:0] ACTION_REPLACE = 3'd4;
  localparam logic [2:0] ACTION_REFUSED = 3'd5;        // a duplicate refused while a copy is read: passes

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  localparam logic [2:0] MODE_PASS = 3'd0;
  localparam logic [2:0] MODE_TRUNCATE = 3'd1;
  localparam logic [2:0] MODE_DUPLICATE = 3'd2;
  localparam logic [2:0] MODE_SKIP = 3'd3;            // the rest of the frame is discarded
  localparam logic [2:0] MODE_REPLACE = 3'd4;         // the template goes out instead
  localparam logic [2:0] MODE_RESOLVE = 3'd5;         // a replace waits for the template store

  localparam logic [1:0] STORE_IDLE = 2'd0;
  localparam logic [1:0] STORE_WAIT = 2'd1;
  localparam logic [1:0] STORE_HELD = 2'd2;
  localparam logic [1:0] STORE_COOL = 2'd3;

  // A previous end older than 8,192 characters (about 2.6 us) is forgotten
  // before the 16-bit character count can wrap onto it.
  localparam logic [15:0] GAP_MEMORY = 16'd8192;

  // Blocks of the item in the output register are counted one cycle late,
  // so a read leaves room for them too: up to three, and one spare.
  localparam logic signed [6:0] CREDIT_MARGIN = 7'sd4;

  // Blocks that one item turns into at the encoder
  function automatic logic [1:0] block_count(input logic [1:0] kind, input logic last, input logic [3:0] bytes,
                                             input logic lane4);
    logic [1:0] count;
    count = 2'd1;
    if ((kind == KIND_WORD) & last) begin
      if (lane4) begin
        count = (bytes == 4'd8) ? 2'd3 : 2'd2;
      end else begin
        count = (bytes >= 4'd4) ? 2'd2 : 2'd1;
      end
    end
    return count;
  endfunction

  // DECISION AND FCS QUEUES
  // Sixteen places each: a frame holds at least two delay line entries.
  logic [15:0][3:0] decision_queue;
  logic [4:0]       decision_write;
  logic [4:0]       decision_read;
  logic             decision_ready;
  logic [2:0]       decision_action;
  logic             decision_unsettled;
  logic             decision_pop;

  logic [15:0]      fcs_queue;
  logic [4:0]       fcs_write;
  logic [4:0]       fcs_read;
  logic             fcs_ready;
  logic             fcs_head_bad;
  logic             fcs_pop;

  // A decision is taken in the cycle it arrives when none waits before it.
  // A duplicate decided while a copy is still being read passes, and is
  // counted as a cancelled copy only if its start goes out.
  logic       decision_waiting;
  logic       dec_unsettled;
  logic       copy_busy;
  logic       duplicate_refused;
  logic [2:0] dec_action_taken;

  assign dec_unsettled = ~rx_ref_valid | ~tx_ref_valid;
  assign duplicate_refused = dec_valid & (dec_action == ACTION_DUPLICATE) & copy_busy;
  assign dec_action_taken = duplicate_refused ? ACTION_REFUSED : dec_action;
  assign decision_waiting = (decision_write != decision_read);
  assign decision_ready = decision_waiting | dec_valid;
  assign {decision_unsettled, decision_action} = decision_waiting ? decision_queue[decision_read[3:0]]
                                                                  : {dec_unsettled, dec_action_taken};
  assign fcs_ready = (fcs_write != fcs_read);
  assign fcs_head_bad = fcs_queue[fcs_read[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_queue <= '0;
      decision_write <= '0;
      decision_read <= '0;
      fcs_queue <= '0;
      fcs_write <= '0;
      fcs_read <= '0;
    end else begin
      if (dec_valid & ~(decision_pop & ~decision_waiting)) begin
        decision_queue[decision_write[3:0]] <= {dec_unsettled, dec_action_taken};
        decision_write <= decision_write + 5'd1;
      end
      if (decision_pop & decision_waiting) begin
        decision_read <= decision_read + 5'd1;
      end
      if (fcs_valid) begin
        fcs_queue[fcs_write[3:0]] <= fcs_bad;
        fcs_write <= fcs_write + 5'd1;
      end
      if (fcs_pop) begin
        fcs_read <= fcs_read + 5'd1;
      end
    end
  end

  // TRANSMIT SLOT OF THE HEAD
  // The 8-bit slot reference is extended so that frames up to 9,216 bytes
  // and templates can be compared in characters. A slot is 20.48 units of
  // 1/16 ns, so the slot count is ceil(delta * 25 / 512).
  logic [13:0]        reference_slot;
  logic [13:0]        reference_now;
  logic [19:0]        delta_next;
  logic [19:0]        slot_delta;
  logic [13:0]        slot_base;
  logic signed [24:0] delta_scaled;
  logic signed [24:0] delta_rounded;
  logic [13:0]        slot_step;
  logic [10:0]        unused_step_high;
  logic [8:0]         unused_step_fraction;
  logic [13:0]        head_slot;
  logic [1:0]         slot_age;
  logic               slot_ready;

  assign reference_now = reference_slot + 14'(signed'(tx_slot_ref - reference_slot[7:0]));
  assign delta_next = head_time + LATENCY - tx_slot_time;
  assign delta_scaled = (25'(signed'(slot_delta)) <<< 4) + (25'(signed'(slot_delta)) <<< 3) + 25'(signed'(slot_delta));
  assign delta_rounded = delta_scaled + 25'sd511;
  assign {unused_step_high, slot_step, unused_step_fraction} = 34'(delta_rounded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_slot <= '0;
      slot_delta <= '0;
      slot_base <= '0;
      head_slot <= '0;
      slot_age <= '0;
    end else begin
      reference_slot <= tx_ref_valid ? reference_now : {6'd0, tx_slot_ref};
      slot_delta <= delta_next;
      slot_base <= reference_now;
      head_slot <= slot_base + slot_step;
      if (head_new) begin
        slot_age <= 2'd1;
      end else if (slot_age != 2'd2) begin
        slot_age <= slot_age + 2'd1;
      end
    end
  end

  assign slot_ready = (slot_age == 2'd2) & ~head_new;

  // STATE
  // consumer of the delay line
  logic        in_frame;
  logic [2:0]  mode;
  logic        frame_lane4;
  logic [15:0] frame_char;           // character position of the frame's start
  logic [10:0] word_count;
  logic        frame_error;
  logic        frame_truncated_flag;
  logic        capture_overflow;
  logic [8:0]  truncate_word;
  logic [3:0]  truncate_bytes;
  logic [11:0] frame_truncate_length;

  // frame end, summed one cycle later
  logic        ending;
  logic        ending_copy;

  // gap rule
  logic        previous_valid;
  logic [15:0] previous_end;          // character of the last terminate
  logic        previous_special;      // it ended a copy or a template

  // output
  logic [1:0]  hold;                  // cycles left after a last word
  logic        word_gap;              // a data word went out in the last cycle
  logic signed [6:0] inflight;        // blocks not yet counted in tx_free

  // reader of copies and templates
  logic        reader_active;
  logic        reader_template;
  logic        reader_start_pending;  // copy start not yet sent
  logic [7:0]  reader_slot;
  logic        reader_passed;         // the copy's slot had passed when it was set up
  logic        reader_lane4;
  logic [8:0]  reader_next;           // next word to issue
  logic [8:0]  reader_words;
  logic [3:0]  reader_last_bytes;
  logic        reader_invert;
  logic        reader_issue_gap;      // a read was issued in the last cycle
  logic [2:0]  read_pipe;             // reads in flight, oldest in bit 2
  logic [2:0]  read_pipe_last;
  logic [2:0]  read_pipe_first;
  logic [3:0]  read_pipe_bytes [3];
  logic [63:0] read_data;

  // template store
  logic [1:0]  store_state;
  logic [4:0]  replace_pending;       // replaces decided, store not yet used or refused
  logic [4:0]  replace_denied;        // replaces whose request was refused
  logic        resolving;
  logic        resolve_denied;
  logic [1:0]  cool_count;
  logic [1:0]  prefetch_count;        // prefetch reads issued
  logic [1:0]  prefetch_arrived;
  logic [1:0][63:0] prefetch_data;
  logic [11:0] template_length;
  logic        prefetch_pipe_one;
  logic        prefetch_pipe_two;
  logic        prefetch_word_one;
  logic        prefetch_word_two;

  // COMMON TERMS
  logic        port_free;
  logic signed [6:0] free_blocks;
  logic [15:0] head_char;
  logic [15:0] gap_limit;
  logic signed [15:0] gap_difference;
  logic        gap_violation;
  logic [13:0] moved_slot;
  logic        counted_replace;
  logic        settled_start;

  assign port_free = ~reader_active & (hold == 2'd0) & tx_active;
  assign copy_busy = (reader_active & ~reader_template) | ending_copy;
  assign free_blocks = signed'({2'd0, tx_free}) - inflight;
  assign head_char = {head_slot, 2'b00};
  assign gap_limit = previous_end + 16'd6;
  assign gap_difference = signed'(head_char - gap_limit);
  assign gap_violation = previous_valid & (gap_difference < 16'sd0);
  assign moved_slot = 14'((previous_end + 16'd9) >> 2);
  assign counted_replace = (decision_action == ACTION_REPLACE) & ~decision_unsettled;
  assign settled_start = ~head_unsettled & ~decision_unsettled & tx_ref_valid & tx_active;

  // CONSUMER OF THE DELAY LINE
  logic        consumer_emit;
  logic [1:0]  consumer_kind;
  logic [7:0]  consumer_slot;
  logic [3:0]  consumer_bytes;
  logic        consumer_last;
  logic        consumer_invert;
  logic        capture_write;

  logic        in_frame_next;
  logic [2:0]  mode_next;
  logic        frame_lane4_next;
  logic [15:0] frame_char_next;
  logic        start_template;
  logic        start_copy;
  logic        frame_end;             // the last data word of a frame goes out
  logic        previous_set;
  logic [15:0] previous_end_next;
  logic        previous_special_next;
  logic        replace_taken;         // a counted replace leaves the pending count
  logic        denied_taken;          // a counted replace uses up a refusal
  logic        event_dropped;
  logic        event_truncated;
  logic        event_copy_cancelled;
  logic        event_copy_refused;
  logic        event_start_dropped;
  logic        event_not_settled;
  logic        event_no_template;
  logic        event_truncated_bad_fcs;
  logic        event_slot_moved;
  logic        event_template_sent;

  // word terms
  logic        data_last_here;
  logic [3:0]  data_bytes;
  logic [15:0] frame_bytes;
  logic        truncate_here;
  logic [15:0] end_char;
  logic        word_error;

  // The frame's FCS result is needed once its last word is in the line
  logic fcs_known;
  // A word that may end the data waits one cycle after another data word,
  // for the FCS generator's spacing
  logic last_candidate;

  assign fcs_known = fcs_ready | ~(head_last | (next_valid & next_last));
  assign word_error = head_error_low | head_error_high;
  assign data_last_here = head_last ? (head_bytes >= 4'd5)
                                    : (next_valid & ~next_start & next_last & ~next_closed & (next_bytes <= 4'd4));
  assign last_candidate = data_last_here | ((mode == MODE_TRUNCATE) & (word_count == {2'd0, truncate_word}));

  always_comb begin
    if (head_last) begin
      data_bytes = head_bytes - 4'd4;
    end else if (data_last_here) begin
      data_bytes = next_bytes + 4'd4;
    end else begin
      data_bytes = 4'd8;
    end
  end

  // Frame length with its FCS when this word holds its last data byte
  assign frame_bytes = {2'd0, word_count, 3'd0} + {12'd0, data_bytes} + 16'd4;
  assign truncate_here = (mode == MODE_TRUNCATE) & (word_count == {2'd0, truncate_word})
                       & ~(data_last_here & (frame_bytes <= {4'd0, frame_truncate_length}));

  always_comb begin
    pop = 1'b0;
    decision_pop = 1'b0;
    fcs_pop = 1'b0;
    consumer_emit = 1'b0;
    consumer_kind = KIND_WORD;
    consumer_slot = head_slot[7:0];
    consumer_bytes = 4'd8;
    consumer_last = 1'b0;
    consumer_invert = 1'b0;
    capture_write = 1'b0;
    in_frame_next = in_frame;
    mode_next = mode;
    frame_lane4_next = frame_lane4;
    frame_char_next = frame_char;
    start_template = 1'b0;
    start_copy = 1'b0;
    frame_end = 1'b0;
    previous_set = 1'b0;
    previous_end_next = previous_end;
    previous_special_next = 1'b0;
    replace_taken = 1'b0;
    denied_taken = 1'b0;
    event_dropped = 1'b0;
    event_truncated = 1'b0;
    event_copy_cancelled = 1'b0;
    event_copy_refused = 1'b0;
    event_start_dropped = 1'b0;
    event_not_settled = 1'b0;
    event_no_template = 1'b0;
    event_truncated_bad_fcs = 1'b0;
    event_slot_moved = 1'b0;
    event_template_sent = 1'b0;
    end_char = '0;

    if (!in_frame) begin

      // FRAME START
      // A replace start also waits out a refusal arriving in this cycle, so
      // that the refusal and the start never meet.
      if (head_valid & head_start & head_due & slot_ready & decision_ready & ~(counted_replace & tmpl_deny)) begin
        if (!settled_start) begin
          pop = 1'b1;
          event_not_settled = 1'b1;
          mode_next = MODE_SKIP;
        end else if (decision_action == ACTION_DROP) begin
          pop = 1'b1;
          event_dropped = 1'b1;
          mode_next = MODE_SKIP;
        end else if (gap_violation & previous_special) begin
          pop = 1'b1;
          event_start_dropped = 1'b1;
          mode_next = MODE_SKIP;
        end else if (port_free) begin
          pop = 1'b1;
          consumer_emit = 1'b1;
          consumer_kind = KIND_START;
          event_copy_refused = (decision_action == ACTION_REFUSED);
          if (gap_violation) begin
            consumer_slot = moved_slot[7:0];
            frame_char_next = {moved_slot, 2'b00};
            frame_lane4_next = moved_slot[0];
            event_slot_moved = 1'b1;
          end else begin
            frame_char_next = head_char;
            frame_lane4_next = head_slot[0];
          end
          case (decision_action)
            ACTION_TRUNCATE:  mode_next = MODE_TRUNCATE;
            ACTION_DUPLICATE: mode_next = MODE_DUPLICATE;
            ACTION_REPLACE: begin
              if (replace_denied != 5'd0) begin
                mode_next = MODE_PASS;
                event_no_template = 1'b1;
              end else if ((store_state == STORE_HELD) & (prefetch_arrived == 2'd2)) begin
                mode_next = MODE_REPLACE;
                start_template = 1'b1;
                event_template_sent = 1'b1;
              end else begin
                mode_next = MODE_RESOLVE;
              end
            end
            default:          mode_next = MODE_PASS;
          endcase
        end
        if (pop) begin
          decision_pop = 1'b1;
          in_frame_next = 1'b1;
          if (counted_replace) begin
            denied_taken = (replace_denied != 5'd0);
            replace_taken = (replace_denied == 5'd0);
          end
        end
      end else if (head_valid & ~head_start & head_due) begin
        // A word without its start is discarded
        pop = 1'b1;
        fcs_pop = head_last & fcs_ready;
      end

    end else if (head_valid & head_start) begin

      // The frame lost its last entry: it ends here, with an error block if
      // it was going out
      if (fcs_ready & (port_free | ~((mode == MODE_PASS) | (mode == MODE_TRUNCATE) | (mode == MODE_DUPLICATE)))) begin
        fcs_pop = 1'b1;
        in_frame_next = 1'b0;
        mode_next = MODE_SKIP;
        if ((mode == MODE_PASS) | (mode == MODE_TRUNCATE) | (mode == MODE_DUPLICATE)) begin
          consumer_emit = 1'b1;
          consumer_kind = KIND_CLOSE;
          end_char = (frame_char + 16'd8 + {2'd0, word_count, 3'd0}) | 16'd7;
          previous_set = 1'b1;
          previous_end_next = end_char;
        end
      end

    end else if (head_valid & ~head_start & head_due) begin

      case (mode)

        MODE_SKIP,
        MODE_REPLACE: begin
          if (~head_last | fcs_ready) begin
            pop = 1'b1;
            if (head_last) begin
              fcs_pop = 1'b1;
              in_frame_next = 1'b0;
              event_truncated_bad_fcs = frame_truncated_flag & fcs_head_bad & ~head_closed;
            end
          end
        end

        MODE_RESOLVE: begin
          if (resolve_denied) begin
            mode_next = MODE_PASS;
            event_no_template = 1'b1;
          end else if ((store_state == STORE_HELD) & (prefetch_arrived == 2'd2)) begin
            mode_next = MODE_REPLACE;
            start_template = 1'b1;
            event_template_sent = 1'b1;
          end
        end

        // PASS, TRUNCATE AND DUPLICATE
        default: begin
          if (!tx_active) begin
            mode_next = MODE_SKIP;
          end else if (port_free & ~(word_gap & last_candidate) & fcs_known & (head_last | next_valid)) begin
            pop = 1'b1;
            if (head_last & head_closed) begin
              // Closed by an error block: no FCS, the word goes out as /E/
              consumer_emit = 1'b1;
              consumer_kind = KIND_CLOSE;
              fcs_pop = 1'b1;
              in_frame_next = 1'b0;
              end_char = (frame_char + 16'd8 + {2'd0, word_count, 3'd0}) | 16'd7;
              previous_set = 1'b1;
              previous_end_next = end_char;
              event_copy_cancelled = (mode == MODE_DUPLICATE);
            end else if (head_last & (head_bytes <= 4'd4)) begin
              // FCS bytes only, after a last data word that was not seen
              fcs_pop = 1'b1;
              in_frame_next = 1'b0;
            end else begin
              consumer_emit = 1'b1;
              consumer_kind = KIND_WORD;
              capture_write = (mode == MODE_DUPLICATE);
              if (truncate_here) begin
                consumer_bytes = truncate_bytes;
                consumer_last = 1'b1;
                consumer_invert = frame_error | head_error_low | ((truncate_bytes > 4'd4) & head_error_high);
                mode_next = MODE_SKIP;
                event_truncated = 1'b1;
              end else if (data_last_here) begin
                consumer_bytes = data_bytes;
                consumer_last = 1'b1;
                consumer_invert = frame_error | word_error | fcs_head_bad | (~head_last & next_error);
                mode_next = MODE_SKIP;
              end
              if (consumer_last) begin
                frame_end = 1'b1;
                if (mode == MODE_DUPLICATE) begin
                  if (capture_overflow | (word_count > 11'd255)) begin
                    event_copy_cancelled = 1'b1;
                  end else begin
                    start_copy = 1'b1;
                  end
                end
              end
              if (head_last) begin
                fcs_pop = 1'b1;
                in_frame_next = 1'b0;
                event_truncated_bad_fcs = truncate_here & fcs_head_bad;
              end
            end
          end
        end

      endcase

    end

  end

  // READER OF COPIES AND TEMPLATES
  // A read issued in cycle t reaches the output register in cycle t + 3:
  // the address register, the memory access and the read data register.
  // Words 0 and 1 of a template were read ahead when the store was asked for.
  logic        reader_emit;
  logic [1:0]  reader_kind;
  logic [63:0] reader_data;
  logic [3:0]  reader_bytes;
  logic        reader_first;
  logic        reader_last;
  logic        reader_issue;
  logic        issue_last;
  logic [3:0]  issue_bytes;
  logic [1:0]  issue_blocks;
  logic        prefetch_emit;
  logic        reader_done;

  assign issue_last = (reader_next == reader_words - 9'd1);
  assign issue_bytes = issue_last ? reader_last_bytes : 4'd8;
  assign issue_blocks = block_count(KIND_WORD, issue_last, issue_bytes, reader_lane4);

  always_comb begin
    reader_emit = 1'b0;
    reader_kind = KIND_WORD;
    reader_data = read_data;
    reader_bytes = read_pipe_bytes[2];
    reader_first = read_pipe_first[2];
    reader_last = read_pipe_last[2];
    reader_issue = 1'b0;
    prefetch_emit = 1'b0;
    reader_done = 1'b0;

    if (reader_active) begin
      if (read_pipe[2]) begin
        reader_emit = 1'b1;
        reader_done = read_pipe_last[2];
      end else if (reader_start_pending) begin
        if ((hold == 2'd0) & (free_blocks > CREDIT_MARGIN + 7'sd1)) begin
          reader_emit = 1'b1;
          reader_kind = KIND_START;
        end
      end else if (reader_template & (reader_next < 9'd2) & ~word_gap & (free_blocks > CREDIT_MARGIN + 7'sd1)) begin
        prefetch_emit = 1'b1;
        reader_emit = 1'b1;
        reader_data = prefetch_data[reader_next[0]];
        reader_first = (reader_next == 9'd0);
        reader_last = issue_last;
        reader_bytes = issue_bytes;
        reader_done = issue_last;
      end

      // A last word is issued two cycles after the word before it, which
      // keeps the FCS generator's spacing.
      if (~reader_start_pending & ~prefetch_emit & (reader_next < reader_words)
          & ~(reader_template & (reader_next < 9'd2))
          & ~(issue_last & reader_issue_gap & (reader_next != 9'd0))
          & (free_blocks > 7'(signed'({1'b0, issue_blocks})) + CREDIT_MARGIN)) begin
        reader_issue = 1'b1;
      end
    end
  end

  // OUTPUT ITEM
  logic        emit;
  logic [1:0]  emit_kind;
  logic        emit_last;
  logic        emit_lane4;
  logic [1:0]  reserved_blocks;
  logic        start_passed;
  logic [7:0]  passed_slot;

  logic out_reserved;                 // the output item's blocks were counted at its read
  logic out_lane4;
  logic [1:0] out_blocks;

  assign emit = reader_emit | consumer_emit;
  assign emit_kind = reader_emit ? reader_kind : consumer_kind;
  assign emit_last = reader_emit ? reader_last : consumer_last;
  assign emit_lane4 = reader_emit ? reader_lane4 : (consumer_kind == KIND_START) ? frame_lane4_next : frame_lane4;
  assign out_blocks = block_count(out_kind, out_last, out_bytes, out_lane4);
  // Reads count their blocks when issued, the rest when they go out
  assign reserved_blocks = reader_issue ? issue_blocks : 2'd0;

  // A copy whose slot has already left the pins when the copy is set up, a
  // few cycles before its start leaves, however late, goes out eight blocks
  // behind the reference slot instead, so that the scheduler takes it as
  // late, drops it and counts it. A frame's own start waits at most for a
  // copy or template to be read, and the gap rule then drops it.
  assign start_passed = (emit_kind == KIND_START) & reader_emit & reader_passed;
  assign passed_slot = reference_slot[7:0] - 8'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= KIND_WORD;
      out_slot <= '0;
      out_data <= '0;
      out_bytes <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_invert <= 1'b0;
      out_error_low <= 1'b0;
      out_error_high <= 1'b0;
      out_reserved <= 1'b0;
      out_lane4 <= 1'b0;
    end else begin
      out_valid <= emit;
      out_reserved <= reader_emit & (reader_kind == KIND_WORD) & ~prefetch_emit;
      out_lane4 <= emit_lane4;
      if (reader_emit) begin
        out_kind <= reader_kind;
        out_slot <= start_passed ? passed_slot : reader_slot;
        out_data <= reader_data;
        out_bytes <= reader_bytes;
        out_first <= reader_first;
        out_last <= reader_last;
        out_invert <= reader_invert;
        out_error_low <= 1'b0;
        out_error_high <= 1'b0;
      end else if (consumer_emit) begin
        out_kind <= consumer_kind;
        out_slot <= consumer_slot;
        out_data <= head_data;
        out_bytes <= consumer_bytes;
        out_first <= (word_count == 11'd0);
        out_last <= consumer_last;
        out_invert <= consumer_invert;
        out_error_low <= head_error_low;
        out_error_high <= head_error_high;
      end
    end
  end

  // FRAME END
  // The characters of a frame's end, of its copy and of a template are
  // summed one cycle after they are known, off the pop path. The next start
  // is checked two cycles later at the earliest.
  logic [15:0] ending_base;
  logic [3:0]  ending_bytes;
  logic [10:0] ending_words;
  logic        ending_invert;
  logic [15:0] ending_char;
  logic [15:0] copy_char;
  logic [15:0] copy_end;
  logic        template_ending;
  logic [15:0] template_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_ending <= 1'b0;
      template_base <= '0;
      ending <= 1'b0;
      ending_copy <= 1'b0;
      ending_base <= '0;
      ending_bytes <= '0;
      ending_words <= '0;
      ending_invert <= 1'b0;
    end else begin
      template_ending <= start_template;
      if (start_template) begin
        template_base <= frame_char_next + 16'd12;
      end
      ending <= frame_end;
      ending_copy <= start_copy & tx_active;
      if (frame_end) begin
        ending_base <= frame_char + 16'd12 + {2'd0, word_count, 3'd0};
        ending_bytes <= consumer_bytes;
        ending_words <= word_count + 11'd1;
        ending_invert <= consumer_invert;
      end
    end
  end

  assign ending_char = ending_base + {12'd0, ending_bytes};
  assign copy_char = (ending_char + 16'd9) & 16'hFFFC;
  logic copy_passed;
  logic signed [13:0] copy_lead;
  assign copy_lead = signed'(copy_char[15:2] - reference_slot);
  assign copy_passed = tx_ref_valid & (copy_lead < 14'sd0);
  // The copy ends four characters of FCS after its data
  assign copy_end = copy_char + 16'd4 + {2'd0, ending_words, 3'd0} + {12'd0, ending_bytes};

  // CONSUMER AND GAP STATE
  logic [15:0] memory_age;
  logic [11:0] keep_bytes;

  assign memory_age = {reference_slot, 2'b00} - previous_end;
  assign keep_bytes = truncate_length - 12'd5;          // index of the last byte before the FCS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      mode <= MODE_PASS;
      frame_lane4 <= 1'b0;
      frame_char <= '0;
      word_count <= '0;
      frame_error <= 1'b0;
      frame_truncated_flag <= 1'b0;
      capture_overflow <= 1'b0;
      truncate_word <= '0;
      truncate_bytes <= '0;
      frame_truncate_length <= '0;
      previous_valid <= 1'b0;
      previous_end <= '0;
      previous_special <= 1'b0;
      hold <= '0;
      word_gap <= 1'b0;
      inflight <= '0;
    end else begin
      in_frame <= in_frame_next;
      mode <= mode_next;
      frame_lane4 <= frame_lane4_next;
      frame_char <= frame_char_next;

      if (pop & head_start) begin
        word_count <= '0;
        frame_error <= 1'b0;
        frame_truncated_flag <= 1'b0;
        capture_overflow <= 1'b0;
        truncate_word <= keep_bytes[11:3];
        truncate_bytes <= {1'b0, keep_bytes[2:0]} + 4'd1;
        frame_truncate_length <= truncate_length;
      end else if (consumer_emit & (consumer_kind == KIND_WORD)) begin
        word_count <= word_count + 11'd1;
        frame_error <= frame_error | word_error;
        if (event_truncated) begin
          frame_truncated_flag <= 1'b1;
        end
        if (word_count > 11'd255) begin
          capture_overflow <= 1'b1;
        end
      end

      if (!tx_ref_valid) begin
        previous_valid <= 1'b0;
      end else if (ending) begin
        previous_valid <= 1'b1;
        previous_end <= ending_copy ? copy_end : ending_char;
        previous_special <= ending_copy;
      end else if (template_ending) begin
        // the template and its FCS
        previous_valid <= 1'b1;
        previous_end <= template_base + {4'd0, template_length};
        previous_special <= 1'b1;
      end else if (previous_set) begin
        previous_valid <= 1'b1;
        previous_end <= previous_end_next;
        previous_special <= previous_special_next;
      end else if (!memory_age[15] & (memory_age > GAP_MEMORY)) begin
        previous_valid <= 1'b0;
      end

      if (!tx_active) begin
        hold <= '0;
      end else if (emit & (emit_kind == KIND_WORD) & emit_last) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      word_gap <= emit & (emit_kind == KIND_WORD);

      if (!tx_active) begin
        inflight <= '0;
      end else begin
        inflight <= inflight + 7'(signed'({1'b0, reserved_blocks}))
                  + ((out_valid & ~out_reserved) ? 7'(signed'({1'b0, out_blocks})) : 7'sd0)
                  - (tx_written ? 7'sd1 : 7'sd0);
      end
    end
  end

  // READER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      reader_template <= 1'b0;
      reader_start_pending <= 1'b0;
      reader_slot <= '0;
      reader_passed <= 1'b0;
      reader_lane4 <= 1'b0;
      reader_next <= '0;
      reader_words <= '0;
      reader_last_bytes <= '0;
      reader_invert <= 1'b0;
      reader_issue_gap <= 1'b0;
      read_pipe <= '0;
      read_pipe_last <= '0;
      read_pipe_first <= '0;
      read_pipe_bytes <= '{default: '0};
    end else begin
      reader_issue_gap <= reader_issue | prefetch_emit;
      read_pipe <= {read_pipe[1:0], reader_issue};
      read_pipe_last <= {read_pipe_last[1:0], issue_last};
      read_pipe_first <= {read_pipe_first[1:0], (reader_next == 9'd0)};
      read_pipe_bytes[2] <= read_pipe_bytes[1];
      read_pipe_bytes[1] <= read_pipe_bytes[0];
      read_pipe_bytes[0] <= issue_bytes;

      if (reader_issue | prefetch_emit) begin
        reader_next <= reader_next + 9'd1;
      end
      if (reader_emit & (reader_kind == KIND_START)) begin
        reader_start_pending <= 1'b0;
      end

      if (!tx_active) begin
        reader_active <= 1'b0;
        read_pipe <= '0;
      end else if (ending_copy) begin
        reader_active <= 1'b1;
        reader_template <= 1'b0;
        reader_start_pending <= 1'b1;
        reader_slot <= copy_char[9:2];
        reader_passed <= copy_passed;
        reader_lane4 <= copy_char[2];
        reader_next <= '0;
        reader_words <= ending_words[8:0];
        reader_last_bytes <= ending_bytes;
        reader_invert <= ending_invert;
      end else if (start_template) begin
        reader_active <= 1'b1;
        reader_template <= 1'b1;
        reader_start_pending <= 1'b0;
        reader_slot <= frame_char_next[9:2];
        reader_passed <= 1'b0;
        reader_lane4 <= frame_lane4_next;
        reader_next <= '0;
        reader_words <= 9'((template_length + 12'd7) >> 3);
        reader_last_bytes <= {1'b0, template_length[2:0] - 3'd1} + 4'd1;
        reader_invert <= 1'b0;
      end else if (reader_done) begin
        reader_active <= 1'b0;
      end
    end
  end

  // MEMORY PORTS
  // Captures and copy reads share the duplicate buffer, and never overlap,
  // because a frame that needs the output waits until the reader is done.
  logic read_pending_dup;
  logic read_arriving_dup;
  logic read_pending_template;
  logic read_arriving_template;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_ce <= 1'b0;
      dup_we <= 1'b0;
      dup_addr <= '0;
      dup_wdata <= '0;
      tmpl_ce <= 1'b0;
      tmpl_addr <= '0;
      read_pending_dup <= 1'b0;
      read_arriving_dup <= 1'b0;
      read_pending_template <= 1'b0;
      read_arriving_template <= 1'b0;
      read_data <= '0;
    end else begin
      dup_ce <= 1'b0;
      dup_we <= 1'b0;
      tmpl_ce <= 1'b0;
      if (capture_write & (word_count < 11'd256)) begin
        dup_ce <= 1'b1;
        dup_we <= 1'b1;
        dup_addr <= word_count[7:0];
        dup_wdata <= head_data;
      end else if (reader_issue & ~reader_template) begin
        dup_ce <= 1'b1;
        dup_addr <= reader_next[7:0];
      end
      if (reader_issue & reader_template) begin
        tmpl_ce <= 1'b1;
        tmpl_addr <= reader_next[7:0];
      end else if (prefetch_word_one | prefetch_word_two) begin
        tmpl_ce <= 1'b1;
        tmpl_addr <= {7'd0, prefetch_word_two};
      end

      read_pending_dup <= reader_issue & ~reader_template;
      read_arriving_dup <= read_pending_dup;
      read_pending_template <= reader_issue & reader_template;
      read_arriving_template <= read_pending_template;
      if (read_arriving_dup) begin
        read_data <= dup_rdata;
      end else if (read_arriving_template) begin
        read_data <= tmpl_rdata;
      end
    end
  end

  // TEMPLATE STORE RESERVATION
  // The request goes up for the first replace decided, with reads of
  // template words 0 and 1, so that a late decision still finds them when
  // the start leaves. It goes down after the last template read.
  logic       replace_decided;
  logic [4:0] pending_after;

  assign replace_decided = dec_valid & (dec_action == ACTION_REPLACE) & ~dec_unsettled;
  assign pending_after = replace_pending + {4'd0, replace_decided} - {4'd0, replace_taken};
  assign prefetch_word_one = (store_state == STORE_IDLE) & ((replace_pending != 5'd0) | resolving)
                           & (prefetch_count == 2'd0);
  assign prefetch_word_two = (store_state == STORE_WAIT) & (prefetch_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_state <= STORE_IDLE;
      tmpl_req <= 1'b0;
      replace_pending <= '0;
      replace_denied <= '0;
      resolving <= 1'b0;
      resolve_denied <= 1'b0;
      cool_count <= '0;
      prefetch_count <= '0;
      prefetch_arrived <= '0;
      prefetch_data <= '0;
      prefetch_pipe_one <= 1'b0;
      prefetch_pipe_two <= 1'b0;
    end else begin
      replace_pending <= pending_after;
      replace_denied <= replace_denied - {4'd0, denied_taken};
      // a refusal counts every replace that waited for this request
      if ((store_state == STORE_WAIT) & tmpl_deny) begin
        replace_denied <= replace_denied - {4'd0, denied_taken} + pending_after;
        replace_pending <= '0;
      end

      if ((mode_next == MODE_RESOLVE) & (mode != MODE_RESOLVE)) begin
        resolving <= 1'b1;
        resolve_denied <= 1'b0;
      end else if ((mode == MODE_RESOLVE) & (mode_next != MODE_RESOLVE)) begin
        resolving <= 1'b0;
        resolve_denied <= 1'b0;
      end

      // prefetch data arrives three cycles after each read is decided
      prefetch_pipe_one <= prefetch_word_one | prefetch_word_two;
      prefetch_pipe_two <= prefetch_pipe_one;
      if (prefetch_pipe_two) begin
        prefetch_data[prefetch_arrived[0]] <= tmpl_rdata;
        prefetch_arrived <= prefetch_arrived + 2'd1;
      end
      if (prefetch_word_one | prefetch_word_two) begin
        prefetch_count <= prefetch_count + 2'd1;
      end

      case (store_state)
        STORE_IDLE: begin
          if ((replace_pending != 5'd0) | resolving) begin
            tmpl_req <= 1'b1;
            store_state <= STORE_WAIT;
          end
        end
        STORE_WAIT: begin
          if (tmpl_deny) begin
            tmpl_req <= 1'b0;
            store_state <= STORE_COOL;
            cool_count <= '0;
            resolve_denied <= resolving;
          end else if (tmpl_grant) begin
            store_state <= STORE_HELD;
          end
        end
        STORE_HELD: begin
          if ((pending_after == 5'd0) & ~resolving & (mode_next != MODE_RESOLVE)
              & ~(reader_active & reader_template) & ~start_template) begin
            tmpl_req <= 1'b0;
            store_state <= STORE_COOL;
            cool_count <= '0;
          end
        end
        default: begin
          if (cool_count != 2'd3) begin
            cool_count <= cool_count + 2'd1;
          end
          if ((cool_count >= 2'd2) & ~tmpl_grant) begin
            store_state <= STORE_IDLE;
            prefetch_count <= '0;
            prefetch_arrived <= '0;
          end
        end
      endcase
    end
  end

  // TEMPLATE LENGTH
  logic length_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (((store_state == STORE_WAIT) & ~tmpl_deny & tmpl_grant) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      template_length <= '0;
    end else begin
      template_length <= (tmpl_length == 12'd0) ? 12'd1 : tmpl_length;
    end
  end

  // EVENTS
  // COPY_CANCELLED comes from the start of a refused duplicate and from a
  // frame's end. Two in one cycle leave one for the next.
  logic [1:0] cancel_backlog;
  logic [1:0] cancel_total;

  assign cancel_total = cancel_backlog + {1'b0, event_copy_refused} + {1'b0, event_copy_cancelled};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_backlog <= '0;
      frame_dropped <= 1'b0;
      frame_truncated <= 1'b0;
      copy_sent <= 1'b0;
      template_sent <= 1'b0;
      copy_cancelled <= 1'b0;
      start_dropped <= 1'b0;
      not_settled <= 1'b0;
      no_template <= 1'b0;
      truncated_bad_fcs <= 1'b0;
      slot_moved <= 1'b0;
    end else begin
      frame_dropped <= event_dropped;
      frame_truncated <= event_truncated;
      copy_sent <= reader_emit & (reader_kind == KIND_START);
      template_sent <= event_template_sent;
      copy_cancelled <= (cancel_total != 2'd0);
      cancel_backlog <= (cancel_total == 2'd0) ? 2'd0 : cancel_total - 2'd1;
      start_dropped <= event_start_dropped;
      not_settled <= event_not_settled;
      no_template <= event_no_template;
      truncated_bad_fcs <= event_truncated_bad_fcs;
      slot_moved <= event_slot_moved;
    end
  end

endmodule
