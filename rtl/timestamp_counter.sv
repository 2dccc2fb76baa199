// Free-running core cycle count and the settable timestamp derived from it.
module timestamp_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        time_lo_write,
  input  logic        time_hi_write,
  input  logic [31:0] write_data,
  input  logic        time_lo_read,
  output logic [31:0] timestamp_low,
  output logic [15:0] time_hi_latched,
  output logic [15:0] cycle_count_low
);

  logic [47:0] timestamp;
  logic [47:0] cycle_count;
  logic [47:0] count_next;
  logic [47:0] offset;
  logic [15:0] time_hi_staged;
  logic [47:0] written_time;
  logic        offset_clk;
  logic [47:0] offset_next;
  logic [47:0] timestamp_next;

  assign count_next = cycle_count + 48'd1;
  assign written_time = {time_hi_staged, write_data};
  assign cycle_count_low = cycle_count[15:0];
  assign timestamp_low = timestamp[31:0];

  // FREE-RUNNING COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= count_next;
    end
  end

  // OFFSET
  // The offset is chosen against the next count, so that the timestamp reads
  // the written value in the cycle after the write.
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (time_lo_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // The 48-bit sums are prefix adders, since synthesis builds them as ripple
  // chains that miss the core clock after layout.
  prefix_adder #(
    .WIDTH (48)
  ) u_offset_sum (
    .a        (written_time),
    .b        (~cycle_count),
    .carry_in (1'b0),
    .sum      (offset_next)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= offset_next;
    end
  end

  // VISIBLE TIMESTAMP
  prefix_adder #(
    .WIDTH (48)
  ) u_timestamp_sum (
    .a        (cycle_count),
    .b        (offset),
    .carry_in (1'b1),
    .sum      (timestamp_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else if (time_lo_write) begin
      timestamp <= written_time;
    end else begin
      timestamp <= timestamp_next;
    end
  end

  // TIME_HI STAGING AND LATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_hi_staged <= '0;
      time_hi_latched <= '0;
    end else begin
      if (time_hi_write) begin
        time_hi_staged <= write_data[15:0];
      end
      if (time_lo_read) begin
        time_hi_latched <= timestamp[47:32];
      end
    end
  end

endmodule
