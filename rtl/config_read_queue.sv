// Read commands of one lane waiting for their target's register bus.
module config_read_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_address,
  input  logic [4:0]  push_tag,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_address,
  output logic [4:0]  head_tag,
  output logic        full
);

  localparam int DEPTH = 16;

  logic [4:0] head;
  logic [4:0] tail;

  logic [20:0] entry [DEPTH];

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [20:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (tail[3:0] == index)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {push_address, push_tag};
      end
    end

    assign entry[index] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
      end
    end
  end

  assign {head_address, head_tag} = entry[head[3:0]];
  assign head_valid = head != tail;
  assign full = (tail[3:0] == head[3:0]) & (tail[4] != head[4]);

endmodule
