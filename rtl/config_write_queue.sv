// Register writes of one lane, held until their frame's FCS is judged.
module config_write_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_address,
  input  logic [31:0] push_data,
  input  logic        frame_accept,
  input  logic        frame_discard,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_address,
  output logic [31:0] head_data,
  output logic        full
);

  localparam int DEPTH = 16;

  // Pointers carry one wrap bit. Entries from head up to committed_end are
  // committed, and those from committed_end up to tail wait for the judgment.
  logic [4:0] head;
  logic [4:0] committed_end;
  logic [4:0] tail;

  logic [47:0]            entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [47:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (tail[3:0] == index)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {push_address, push_data};
      end
    end

    assign entry[index] = stored;
  end

  assign {head_address, head_data} = entry[head[3:0]];
  assign head_valid = head != committed_end;
  assign full = (tail[3:0] == head[3:0]) & (tail[4] != head[4]);

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      committed_end <= '0;
      tail <= '0;
    end else begin
      if (pop) begin
        head <= head + 5'd1;
      end
      if (frame_accept) begin
        committed_end <= tail;
      end
      if (frame_discard) begin
        tail <= committed_end;
      end else if (push) begin
        tail <= tail + 5'd1;
      end
    end
  end

endmodule
