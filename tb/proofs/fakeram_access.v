// Stand-in for the SRAM model in proofs of its wrapper, recording every access that the model acts on.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // kept, since nothing reads them
  (* keep *) reg       accessed;
  (* keep *) reg [7:0] address;
  (* keep *) reg       write;

  // The model changes its words and rd_out only at an edge with ce_in set, and only from these inputs.
  // Two wrappers whose recorders agree in every step therefore hold the same words and read the same data.
  always @(posedge clk) begin
    if (ce_in) begin
      accessed <= ~accessed;
      address <= addr_in;
      write <= we_in;
      rd_out <= wd_in;
    end
  end

endmodule
