// Tracking loop that estimates the pin time of every step of a Gray word count.
module time_tracker #(
  parameter int SYNC_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] core_time,
  input  logic [5:0]  count_gray,
  output logic        step_valid,
  output logic [5:0]  step_count,
  output logic [25:0] step_time,      // ns in bits 25:10
  output logic        settled
);

  // Nominal word period, 2.482424 ns in 1/1024 ns.
  localparam logic [25:0] NOMINAL_PERIOD = 26'd2542;

  // Mean delay from the pin time of a step to the core_time of the cycle in
  // which the step is seen: the synchronizer's first stage samples at the
  // first edge at or after the step (half a cycle late on average), and every
  // later stage adds one cycle. Delays of the count bus itself are common to
  // all lanes and are left in the offset.
  localparam logic [25:0] SAMPLE_DELAY = 26'((SYNC_STAGES - 1) * 1024 + 512);

  // Prediction and rounding of the 1/16 gain folded into one constant.
  localparam logic [25:0] ERROR_BIAS = 26'd8 - SAMPLE_DELAY - NOMINAL_PERIOD;

  localparam logic [3:0] STEP_TIMEOUT = 4'd8;
  localparam logic [6:0] SETTLE_STEPS = 7'd64;

  logic [5:0]  sampled_gray;
  logic [5:0]  sampled_count;
  logic [5:0]  seen_count;
  logic        step_seen;
  logic [3:0]  idle_cycles;

  logic        observe_pending;
  logic [15:0] observe_time;          // core_time plus the upper bits of ERROR_BIAS
  logic [5:0]  observe_count;
  logic [5:0]  observe_advance;
  logic        observe_take;

  logic        error_valid;
  logic        error_restart;
  logic [25:0] error_time;
  logic [25:0] observed_time;
  logic [25:0] predicted_time;
  logic [5:0]  error_count;
  logic [25:0] correction;
  logic [25:0] error_next;
  logic [25:0] step_next;

  logic        locked;
  logic [6:0]  step_total;
  logic        restart;

  // SAMPLING
  gray_synchronizer #(
    .WIDTH  (6),
    .STAGES (SYNC_STAGES)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_gray),
    .q     (sampled_gray)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      sampled_count[i] = ^(sampled_gray >> i);
    end
  end

  assign step_seen = sampled_count != seen_count;

  // STEP DETECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_count <= '0;
      idle_cycles <= '0;
    end else begin
      seen_count <= sampled_count;
      if (step_seen) begin
        idle_cycles <= '0;
      end else if (idle_cycles != STEP_TIMEOUT) begin
        idle_cycles <= idle_cycles + 4'd1;
      end
    end
  end

  // OBSERVATION HOLD
  // Steps are seen at least two cycles apart, except when a metastable sample
  // resolves late. The observation then waits here one cycle for the previous
  // update, keeping its own time. The time is held with the error bias already
  // added: the lower ten bits of a core time are zero, so the bias adds to the
  // upper bits without a carry, and the error stage is left a two-input sum.
  assign observe_take = observe_pending & ~error_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observe_pending <= 1'b0;
      observe_time <= '0;
      observe_count <= '0;
      observe_advance <= '0;
    end else if (step_seen) begin
      observe_pending <= 1'b1;
      observe_time <= core_time + ERROR_BIAS[25:10];
      observe_count <= sampled_count;
      observe_advance <= sampled_count - seen_count;
    end else if (observe_take) begin
      observe_pending <= 1'b0;
    end
  end

  // RESTART ON TIMEOUT OR LOST OBSERVATION
  assign restart = (idle_cycles == STEP_TIMEOUT) | (step_seen & observe_pending & ~observe_take);

  // ERROR STAGE
  // No update runs in the cycle that an observation is taken, so step_time is
  // the same in the next cycle and its prediction can be added here. The
  // update is then a two-input sum too. Both sums are prefix adders, since
  // synthesis builds them as ripple chains of about 0.9 ns.
  prefix_adder #(
    .WIDTH (26)
  ) u_error_sum (
    .a        ({observe_time, ERROR_BIAS[9:0]}),
    .b        (~step_time),
    .carry_in (1'b1),
    .sum      (error_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_restart <= 1'b0;
      error_time <= '0;
      observed_time <= '0;
      predicted_time <= '0;
      error_count <= '0;
    end else begin
      error_valid <= observe_take;
      if (observe_take) begin
        error_restart <= ~locked | (observe_advance != 6'd1);
        error_time <= error_next;
        observed_time <= {observe_time, ERROR_BIAS[9:0]} - ERROR_BIAS - SAMPLE_DELAY;
        predicted_time <= step_time + NOMINAL_PERIOD;
        error_count <= observe_count;
      end
    end
  end

  // UPDATE STAGE
  assign correction = 26'($signed(error_time) >>> 4);

  prefix_adder #(
    .WIDTH (26)
  ) u_step_sum (
    .a        (predicted_time),
    .b        (correction),
    .carry_in (1'b0),
    .sum      (step_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_count <= '0;
      step_time <= '0;
      locked <= 1'b0;
      step_total <= '0;
      settled <= 1'b0;
    end else begin
      step_valid <= error_valid;
      if (error_valid) begin
        step_count <= error_count;
      end

      if (restart) begin
        locked <= 1'b0;
        step_total <= '0;
        settled <= 1'b0;
      end else if (error_valid & error_restart) begin
        step_time <= observed_time;
        locked <= 1'b1;
        step_total <= 7'd1;
        settled <= 1'b0;
      end else if (error_valid) begin
        step_time <= step_next;
        if (step_total != SETTLE_STEPS) begin
          step_total <= step_total + 7'd1;
        end
        settled <= step_total >= SETTLE_STEPS - 7'd1;
      end
    end
  end

endmodule
