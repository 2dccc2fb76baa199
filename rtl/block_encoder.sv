// 64b/66b encoder that writes the outgoing frames' blocks into the tx buffer.
module block_encoder (
  input  logic        clk,
  input  logic        rst_n,             // core and transmit resets
  input  logic        in_valid,
  input  logic [1:0]  in_kind,           // start, word or close
  input  logic [7:0]  in_slot,           // with a start: odd slots start at lane 4
  input  logic [63:0] in_data,
  input  logic [3:0]  in_bytes,          // data bytes of a last word, 1 to 8
  input  logic        in_last,           // last data word, the FCS follows it
  input  logic [31:0] in_fcs,
  input  logic        in_error_low,
  input  logic        in_error_high,
  output logic        out_valid,
  output logic [75:0] out_entry          // last 75, slot 74:67, start 66, block 65:0
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;

  localparam logic [1:0]  DATA_HEADER = 2'b10;
  localparam logic [1:0]  CONTROL_HEADER = 2'b01;
  localparam logic [65:0] START_LANE0 = {56'hD5_5555_5555_5555, 8'h78, CONTROL_HEADER};
  localparam logic [65:0] START_LANE4 = {24'h55_5555, 32'd0, 8'h33, CONTROL_HEADER};
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, CONTROL_HEADER};
  localparam logic [31:0] PREAMBLE_TAIL = 32'hD555_5555;   // lanes 0 to 3 of the block after a lane-4 start

  function automatic logic [65:0] terminate_block(input logic [55:0] bytes, input logic [2:0] count);
    logic [7:0]  block_type;
    logic [55:0] kept;
    case (count)
      3'd0:    block_type = 8'h87;
      3'd1:    block_type = 8'h99;
      3'd2:    block_type = 8'hAA;
      3'd3:    block_type = 8'hB4;
      3'd4:    block_type = 8'hCC;
      3'd5:    block_type = 8'hD2;
      3'd6:    block_type = 8'hE1;
      default: block_type = 8'hFF;
    endcase
    for (int i = 0; i < 7; i++) begin
      kept[8*i +: 8] = (3'(i) < count) ? bytes[8*i +: 8] : 8'd0;
    end
    return {kept, block_type, CONTROL_HEADER};
  endfunction

  // FRAME ALIGNMENT
  logic        lane4;
  logic [31:0] carry;
  logic        carry_error;

  // LAST WORD
  // The bytes that remain, the FCS after them, are laid out from the first
  // byte of the next block: the carried bytes first for a lane-4 frame.
  logic [95:0]  base;
  logic [15:0]  base_error;
  logic [4:0]   fcs_position;
  logic [4:0]   sequence_bytes;
  logic [127:0] sequence_data;
  logic [15:0]  sequence_error;
  logic [2:0]   remainder;
  logic         error_first;
  logic         error_second;
  logic [65:0]  last_first;
  logic [65:0]  last_second;
  logic [65:0]  last_third;
  logic [1:0]   last_count;

  always_comb begin
    if (lane4) begin
      base = {in_data, carry};
      base_error = {4'd0, {4{in_error_high}}, {4{in_error_low}}, {4{carry_error}}};
      fcs_position = {1'b0, in_bytes} + 5'd4;
    end else begin
      base = {32'd0, in_data};
      base_error = {8'd0, {4{in_error_high}}, {4{in_error_low}}};
      fcs_position = {1'b0, in_bytes};
    end
    sequence_bytes = fcs_position + 5'd4;
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < fcs_position) begin
        sequence_data[8*i +: 8] = (i < 12) ? base[8*(i%12) +: 8] : 8'd0;
        sequence_error[i] = base_error[i];
      end else begin
        sequence_data[8*i +: 8] = 8'd0;
        sequence_error[i] = 1'b0;
      end
    end
    sequence_data = sequence_data | (128'(in_fcs) << {fcs_position, 3'b000});
    remainder = sequence_bytes[2:0];
    error_first = |sequence_error[7:0];
    error_second = |sequence_error[15:8];

    last_third = terminate_block('0, 3'd0);
    if (sequence_bytes >= 5'd16) begin
      last_first = {sequence_data[63:0], DATA_HEADER};
      last_second = {sequence_data[127:64], DATA_HEADER};
      last_count = 2'd3;
    end else if (sequence_bytes >= 5'd8) begin
      last_first = {sequence_data[63:0], DATA_HEADER};
      last_second = terminate_block(sequence_data[119:64], remainder);
      last_count = 2'd2;
    end else begin
      last_first = terminate_block(sequence_data[55:0], remainder);
      last_second = terminate_block('0, 3'd0);
      last_count = 2'd1;
    end
    if (error_first) begin
      last_first = ERROR_BLOCK;
    end
    if (error_second) begin
      last_second = ERROR_BLOCK;
    end
  end

  // BLOCKS OF THIS ITEM
  logic [2:0][75:0] made;
  logic [1:0]       made_count;
  logic             lane4_next;
  logic [31:0]      carry_next;
  logic             carry_error_next;

  always_comb begin
    made = '0;
    made_count = 2'd0;
    lane4_next = lane4;
    carry_next = carry;
    carry_error_next = carry_error;
    if (in_valid) begin
      made_count = 2'd1;
      if (in_kind == KIND_START) begin
        lane4_next = in_slot[0];
        made[0] = {1'b0, in_slot, 1'b1, in_slot[0] ? START_LANE4 : START_LANE0};
        carry_next = PREAMBLE_TAIL;
        carry_error_next = 1'b0;
      end else if ((in_kind == KIND_WORD) & in_last) begin
        made_count = last_count;
        made[0] = {(last_count == 2'd1), 9'd0, last_first};
        made[1] = {(last_count == 2'd2), 9'd0, last_second};
        made[2] = {1'b1, 9'd0, last_third};
      end else if (in_kind == KIND_WORD) begin
        if (lane4) begin
          made[0] = {10'd0, (carry_error | in_error_low) ? ERROR_BLOCK : {in_data[31:0], carry, DATA_HEADER}};
          carry_next = in_data[63:32];
          carry_error_next = in_error_high;
        end else begin
          made[0] = {10'd0, (in_error_low | in_error_high) ? ERROR_BLOCK : {in_data, DATA_HEADER}};
        end
      end else begin
        // closed by an error block
        made[0] = {1'b1, 9'd0, ERROR_BLOCK};
      end
    end
  end

  // OUTPUT QUEUE
  // A last word makes up to three blocks. The editor leaves two cycles free
  // after it, so three places always suffice.
  logic [2:0][75:0] queue;
  logic [1:0]       queue_count;
  logic [2:0][75:0] queue_next;
  logic [2:0]       queue_fill;

  always_comb begin
    queue_next = queue;
    queue_fill = {1'b0, queue_count};
    if (queue_count != 2'd0) begin
      queue_next[0] = queue[1];
      queue_next[1] = queue[2];
      queue_fill = queue_fill - 3'd1;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if ((2'(j) < made_count) & (queue_fill + 3'(j) == 3'(i))) begin
          queue_next[i] = made[j];
        end
      end
    end
    queue_fill = queue_fill + {1'b0, made_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane4 <= 1'b0;
      carry <= '0;
      carry_error <= 1'b0;
      queue <= '0;
      queue_count <= '0;
    end else begin
      lane4 <= lane4_next;
      carry <= carry_next;
      carry_error <= carry_error_next;
      queue <= queue_next;
      queue_count <= (queue_fill > 3'd3) ? 2'd3 : queue_fill[1:0];
    end
  end

  assign out_valid = (queue_count != 2'd0);
  assign out_entry = queue[0];

endmodule
