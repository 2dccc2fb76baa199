// Read commands of one lane waiting for their target's register bus.
module config_read_queue (
  input  logic        clk,
  input  logic        rst_n,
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

  logic [DEPTH-1:0][20:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      entry <= '0;
    end else begin
      if (push) begin
        entry[tail[3:0]] <= {push_address, push_tag};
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
