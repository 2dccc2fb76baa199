// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Test drives the reset pin straight through so that scan can control it
  assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES-1];

endmodule
