// Clause 49 block lock on the 66-bit sync headers.
module block_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_valid,
  input  logic [1:0] header,
  output logic       locked,
  output logic       slip,
  output logic       bad_header,   // bad header while locked
  output logic       lock_lost
);

  // After a slip the gearbox still delivers blocks cut at the old boundary
  // for two cycles, because slip is registered here and applied at the
  // gearbox's second stage. Those blocks are ignored, or every slip would be
  // followed by a second one and half of the positions would never be tried.
  localparam logic [1:0] SLIP_HOLD = 2'd2;

  logic       header_good;
  logic [5:0] header_count;        // headers seen in the current window
  logic [3:0] bad_count;           // bad headers in the current window
  logic [1:0] hold_count;

  assign header_good = header[0] ^ header[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slip <= 1'b0;
      bad_header <= 1'b0;
      lock_lost <= 1'b0;
      header_count <= '0;
      bad_count <= '0;
      hold_count <= '0;
    end else begin
      slip <= 1'b0;
      bad_header <= 1'b0;
      lock_lost <= 1'b0;

      if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end else if (block_valid) begin

        // SEARCH: 64 GOOD HEADERS IN A ROW
        if (!locked) begin
          if (!header_good) begin
            slip <= 1'b1;
            hold_count <= SLIP_HOLD;
            header_count <= '0;
          end else if (header_count == 6'd63) begin
            locked <= 1'b1;
            header_count <= '0;
          end else begin
            header_count <= header_count + 6'd1;
          end

        // LOCKED: 16 BAD HEADERS IN A WINDOW OF 64
        end else begin
          bad_header <= !header_good;
          if (!header_good && bad_count == 4'd15) begin
            locked <= 1'b0;
            slip <= 1'b1;
            lock_lost <= 1'b1;
            hold_count <= SLIP_HOLD;
            header_count <= '0;
            bad_count <= '0;
          end else if (header_count == 6'd63) begin
            header_count <= '0;
            bad_count <= '0;
          end else begin
            header_count <= header_count + 6'd1;
            bad_count <= bad_count + {3'd0, !header_good};
          end
        end

      end
    end
  end

endmodule
