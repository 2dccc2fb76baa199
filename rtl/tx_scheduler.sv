// Transmit scheduler that places each frame start on its slot and fills with idles.
module tx_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [75:0] head_data,
  output logic        head_pop,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [65:0] out_block,
  output logic        late
);

  localparam logic [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b01};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  // HEAD ENTRY
  logic       head_start;
  logic       head_last;
  logic [6:0] head_target;         // stream block of the start's slot
  logic [6:0] block_count;
  logic [6:0] target_ahead;        // 64 or more: the slot has passed
  logic       unused_slot_lane;    // lane 0 or 4, already coded in the start block

  assign head_start = head_data[66];
  assign head_last = head_data[75];
  assign head_target = head_data[74:68];
  assign unused_slot_lane = head_data[67];
  assign target_ahead = head_target - block_count;

  // BLOCK CHOICE
  // Inside a frame, a missing entry or an early start ends the frame with an
  // error block. Between frames, any entry that is not a start belongs to a
  // frame that was cut or dropped as late, and is discarded.
  logic in_frame;
  logic send_head;
  logic send_error;
  logic drop_late;

  always_comb begin
    send_head = 1'b0;
    send_error = 1'b0;
    drop_late = 1'b0;
    head_pop = 1'b0;
    if (out_ready) begin
      if (in_frame) begin
        if (head_valid && !head_start) begin
          send_head = 1'b1;
          head_pop = 1'b1;
        end else begin
          send_error = 1'b1;
        end
      end else if (head_valid) begin
        if (!head_start) begin
          head_pop = 1'b1;
        end else if (target_ahead == 7'd0) begin
          send_head = 1'b1;
          head_pop = 1'b1;
        end else if (target_ahead[6]) begin
          drop_late = 1'b1;
          head_pop = 1'b1;
        end
      end
    end
  end

  // BLOCK OUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      in_frame <= 1'b0;
      out_valid <= 1'b0;
      out_block <= '0;
      late <= 1'b0;
    end else begin
      out_valid <= out_ready;
      late <= drop_late;
      if (out_ready) begin
        block_count <= block_count + 7'd1;
        if (send_head) begin
          out_block <= head_data[65:0];
          in_frame <= !head_last;
        end else if (send_error) begin
          out_block <= ERROR_BLOCK;
          in_frame <= 1'b0;
        end else begin
          out_block <= IDLE_BLOCK;
        end
      end
    end
  end

endmodule
