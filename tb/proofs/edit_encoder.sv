// FCS generator and block encoder as the lane wires them behind the frame editor.
module edit_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        encoder_rst_n,
  input  logic        edit_valid,
  input  logic [1:0]  edit_kind,
  input  logic [7:0]  edit_slot,
  input  logic [63:0] edit_data,
  input  logic [3:0]  edit_bytes,
  input  logic        edit_first,
  input  logic        edit_last,
  input  logic        edit_invert,
  input  logic        edit_error_low,
  input  logic        edit_error_high,
  output logic        tx_write,
  output logic [75:0] tx_entry
);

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

  assign edit_side = {edit_valid, edit_kind, edit_slot, edit_data, edit_bytes, edit_last, edit_error_low, edit_error_high};

  fcs_generator #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_fcs_generator (
    .clk       (clk),
    .rst_n     (rst_n),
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

  block_encoder u_block_encoder (
    .clk           (clk),
    .rst_n         (encoder_rst_n),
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

endmodule

// The same with the editor's byte count and last flag cleared on every item that is not a valid data word.
module edit_encoder_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        encoder_rst_n,
  input  logic        edit_valid,
  input  logic [1:0]  edit_kind,
  input  logic [7:0]  edit_slot,
  input  logic [63:0] edit_data,
  input  logic [3:0]  edit_bytes,
  input  logic        edit_first,
  input  logic        edit_last,
  input  logic        edit_invert,
  input  logic        edit_error_low,
  input  logic        edit_error_high,
  output logic        tx_write,
  output logic [75:0] tx_entry
);

  localparam int SIDE_WIDTH = 82;

  // Byte count and last flag kept only on valid data words
  logic       word;
  logic [3:0] bytes;
  logic       last;

  assign word = edit_valid & (edit_kind == 2'd1);
  assign bytes = word ? edit_bytes : 4'd0;
  assign last = word & edit_last;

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

  assign edit_side = {edit_valid, edit_kind, edit_slot, edit_data, bytes, last, edit_error_low, edit_error_high};

  fcs_generator #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_fcs_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (edit_valid & (edit_kind == 2'd1)),
    .in_first  (edit_first),
    .in_last   (last),
    .in_bytes  (bytes),
    .in_data   (edit_data),
    .in_invert (edit_invert),
    .in_side   (edit_side),
    .out_fcs   (coded_fcs),
    .out_side  (coded_side)
  );

  assign {coded_valid, coded_kind, coded_slot, coded_data, coded_bytes, coded_last, coded_error_low,
          coded_error_high} = coded_side;

  block_encoder u_block_encoder (
    .clk           (clk),
    .rst_n         (encoder_rst_n),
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

endmodule

// A wrong mask, which also clears the last flag of data words, to see the check fail.
module edit_encoder_cleared (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        encoder_rst_n,
  input  logic        edit_valid,
  input  logic [1:0]  edit_kind,
  input  logic [7:0]  edit_slot,
  input  logic [63:0] edit_data,
  input  logic [3:0]  edit_bytes,
  input  logic        edit_first,
  input  logic        edit_last,
  input  logic        edit_invert,
  input  logic        edit_error_low,
  input  logic        edit_error_high,
  output logic        tx_write,
  output logic [75:0] tx_entry
);

  localparam int SIDE_WIDTH = 82;

  logic       word;
  logic [3:0] bytes;
  logic       last;

  assign word = edit_valid & (edit_kind == 2'd1);
  assign bytes = word ? edit_bytes : 4'd0;
  assign last = 1'b0;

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

  assign edit_side = {edit_valid, edit_kind, edit_slot, edit_data, bytes, last, edit_error_low, edit_error_high};

  fcs_generator #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_fcs_generator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (edit_valid & (edit_kind == 2'd1)),
    .in_first  (edit_first),
    .in_last   (last),
    .in_bytes  (bytes),
    .in_data   (edit_data),
    .in_invert (edit_invert),
    .in_side   (edit_side),
    .out_fcs   (coded_fcs),
    .out_side  (coded_side)
  );

  assign {coded_valid, coded_kind, coded_slot, coded_data, coded_bytes, coded_last, coded_error_low,
          coded_error_high} = coded_side;

  block_encoder u_block_encoder (
    .clk           (clk),
    .rst_n         (encoder_rst_n),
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

endmodule
