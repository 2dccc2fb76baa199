// Template store port mux and the reservation of one lane's template.
module template_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lane
  input  logic        lane_read,
  input  logic [7:0]  lane_address,
  input  logic        request,
  output logic        grant,
  output logic        deny,
  output logic [11:0] length,

  // configuration decoder
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic [11:0] frame_length,
  output logic        frame_refused,

  // template store
  output logic        store_ce,
  output logic        store_we,
  output logic [7:0]  store_address,
  output logic [63:0] store_wdata,

  output logic [31:0] status
);

  logic        request_seen;
  logic        request_last;
  logic        request_rise;

  logic        template_valid;
  logic [11:0] template_length;
  logic        held;
  logic        writing;
  logic        refusing;
  logic        write_lost;

  logic        store_free;
  logic        grant_now;
  logic        deny_now;
  logic        first_word;
  logic        accept_first;
  logic        refuse_first;
  logic        keep_word;

  logic [1:0]       hold_count;
  logic [1:0][7:0]  hold_address;
  logic [1:0][63:0] hold_data;
  logic             hold_pop;
  logic             hold_push;
  logic             write_go;

  // RESERVATION
  // When a request and the first word of a template frame reach a free store
  // in the same cycle, the request wins and the frame is refused, so that a
  // replace already on its way out is not turned into a pass.
  assign request_rise = request_seen & ~request_last;
  assign store_free = template_valid & ~held & ~writing;
  assign grant_now = request_rise & store_free;
  assign deny_now = request_rise & ~store_free;

  assign first_word = write_valid & write_first;
  assign accept_first = first_word & ~held & ~grant_now & ~writing;
  assign refuse_first = first_word & ~accept_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      request_last <= 1'b0;
      held <= 1'b0;
      writing <= 1'b0;
      refusing <= 1'b0;
      write_lost <= 1'b0;
      template_valid <= 1'b0;
      template_length <= '0;
    end else begin
      request_seen <= request;
      request_last <= request_seen;

      if (!request_seen) begin
        held <= 1'b0;
      end else if (grant_now) begin
        held <= 1'b1;
      end

      if (accept_first) begin
        writing <= 1'b1;
        template_valid <= 1'b0;
      end else if (frame_end) begin
        writing <= 1'b0;
        if (writing & frame_good & ~write_lost) begin
          template_valid <= 1'b1;
          template_length <= frame_length;
        end
      end

      if (refuse_first) begin
        refusing <= 1'b1;
      end else if (frame_end) begin
        refusing <= 1'b0;
      end

      if (accept_first) begin
        write_lost <= 1'b0;
      end else if (hold_push & ~hold_pop & (hold_count == 2'd2)) begin
        write_lost <= 1'b1;
      end
    end
  end

  assign frame_refused = refusing | write_lost;

  // LANE OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
      deny <= 1'b0;
      length <= '0;
    end else begin
      grant <= request_seen & (held | grant_now);
      deny <= deny_now;
      length <= template_length;
    end
  end

  assign status = {template_valid, held, writing, 17'd0, template_length};

  // STORE PORT
  // A lane read always takes the port. Words of the decoder that meet a read
  // wait in the hold register and are written, oldest first, in the next
  // cycles without a read.
  assign keep_word = write_valid & (write_first ? accept_first : writing);
  assign hold_pop = ~lane_read & (hold_count != 2'd0);
  assign hold_push = keep_word & (lane_read | (hold_count != 2'd0));
  assign write_go = ~lane_read & ((hold_count != 2'd0) | keep_word);

  assign store_ce = lane_read | write_go;
  assign store_we = write_go;
  assign store_address = lane_read ? lane_address : (hold_count != 2'd0) ? hold_address[0] : write_address;
  assign store_wdata = (hold_count != 2'd0) ? hold_data[0] : write_data;

  // A word is pushed into entry ~hold_count[0] when the same cycle pops, and
  // into entry hold_count[0] otherwise. Each entry loads behind its own gate.
  logic [1:0] push_entry;
  logic [1:0] hold_load;

  always_comb begin
    push_entry = '0;
    if (hold_push & hold_pop) begin
      push_entry[~hold_count[0]] = 1'b1;
    end else if (hold_push & (hold_count != 2'd2)) begin
      push_entry[hold_count[0]] = 1'b1;
    end
  end

  assign hold_load = push_entry | {1'b0, hold_pop};

  for (genvar index = 0; index < 2; index++) begin : g_hold
    logic        hold_clk;
    logic [7:0]  address;
    logic [63:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (!rst_n) begin
        address <= '0;
        data <= '0;
      end else if (push_entry[index]) begin
        address <= write_address;
        data <= write_data;
      end else begin
        address <= hold_address[1];
        data <= hold_data[1];
      end
    end

    assign hold_address[index] = address;
    assign hold_data[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      if (hold_push & ~hold_pop & (hold_count != 2'd2)) begin
        hold_count <= hold_count + 2'd1;
      end else if (hold_pop & ~hold_push) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

endmodule
