// Four-stage trigger sequencer that turns matcher hits into one action per frame.
module trigger_sequencer #(
  parameter int NUM_MATCHERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         frame_valid,    // one strobe per frame
  input  logic                         frame_pass,     // configuration or cut frame
  input  logic [NUM_MATCHERS-1:0]      hits,
  input  logic                         jam_enable,
  input  logic                         restart,
  input  logic [3:0]                   threshold_write,  // a stage's threshold written this cycle
  input  logic [3:0][NUM_MATCHERS-1:0] stage_and,
  input  logic [3:0][NUM_MATCHERS-1:0] stage_or,
  input  logic [3:0][15:0]             stage_threshold,
  input  logic [3:0][2:0]              stage_action,
  input  logic [3:0][1:0]              stage_next,
  output logic                         dec_valid,
  output logic [2:0]                   dec_action,
  output logic [1:0]                   stage,
  output logic [3:0][15:0]             stage_count
);

  localparam logic [2:0] ACTION_PASS = 3'd0;
  localparam logic [2:0] ACTION_REPLACE = 3'd4;

  // STAGE CONDITIONS
  logic [3:0] met_next;
  logic [3:0] met;
  logic       check_valid;
  logic       check_pass;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      met_next[s] = ((stage_and[s] != '0) & ((hits & stage_and[s]) == stage_and[s])) | (|(hits & stage_or[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      met <= '0;
      check_valid <= 1'b0;
      check_pass <= 1'b0;
    end else begin
      met <= met_next;
      check_valid <= frame_valid;
      check_pass <= frame_pass;
    end
  end

  // STATE UPDATE
  // Every stage compares its own count in parallel, so that only the stage
  // select lies between the count registers and their next value.
  logic [3:0] reaches;
  logic       counting;
  logic       fire;
  logic [2:0] action;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reaches[s] = ({1'b0, stage_count[s]} + 17'd1) >= {1'b0, stage_threshold[s]};
    end
  end

  assign counting = check_valid & ~check_pass & jam_enable & met[stage];
  assign fire = counting & reaches[stage];
  assign action = (stage_action[stage] > ACTION_REPLACE) ? ACTION_PASS : stage_action[stage];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_action <= ACTION_PASS;
    end else begin
      dec_valid <= check_valid;
      dec_action <= fire ? action : ACTION_PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stage <= 2'd0;
      stage_count <= '0;
    end else if (fire) begin
      stage <= stage_next[stage];
      stage_count[stage] <= 16'd0;
    end else if (counting) begin
      stage_count[stage] <= stage_count[stage] + 16'd1;
    end
    // A new threshold starts its stage's count again.
    for (int s = 0; s < 4; s++) begin
      if (threshold_write[s]) begin
        stage_count[s] <= 16'd0;
      end
    end
  end

endmodule
