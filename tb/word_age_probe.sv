// Ages of the delay line's timed entries, and reference rises that find a frame open.
module word_age_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        write_valid,
  input logic        write_start,
  input logic        write_time_valid,
  input logic [19:0] write_time,
  input logic [19:0] now
);

  // Only writes after the first reset count: before it the random start state holds any time.
  bit     seen_reset = 0;
  longint writes = 0;
  int     min_age = 1 << 30;
  int     max_age = -1;
  int     start_min = 1 << 30;
  int     start_max = -1;

  // Hold-back margin of a timed start: its time plus the fallback age, less the
  // write time of the entry before it. Were that entry given the fallback time,
  // it would fall due no later than the start only while the margin is positive.
  localparam logic [19:0] FALLBACK_AGE = 20'd256;  // the delay line's own
  int     margin = 1 << 30;
  bit     before_seen = 0;
  logic [19:0] before_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_reset = 1;
      before_seen = 0;
    end
    if (seen_reset && rst_n && write_valid) begin
      if (write_time_valid) begin
        automatic int age = int'(20'(now - write_time));
        if (age < min_age) min_age = age;
        if (age > max_age) max_age = age;
        if (write_start) begin
          if (age < start_min) start_min = age;
          if (age > start_max) start_max = age;
          if (before_seen) begin
            automatic int ahead = int'(20'(write_time + FALLBACK_AGE - before_write));
            if (ahead < margin) margin = ahead;
          end
        end
        writes++;
      end
      before_seen = 1;
      before_write = now;
    end
  end

  final $display("WORD AGE %m writes %0d min %0d max %0d start_min %0d start_max %0d margin %0d",
                 writes, min_age, max_age, start_min, start_max, margin);

endmodule

module reference_rise_probe (
  input logic clk,
  input logic rst_n,
  input logic block_reference_valid,
  input logic in_frame
);

  bit     seen_reset = 0;
  logic   last = 1'b0;
  longint rises = 0;
  longint rises_in_frame = 0;

  always @(posedge clk) begin
    if (!rst_n) seen_reset = 1;
    if (seen_reset && rst_n && block_reference_valid && !last) begin
      rises++;
      if (in_frame) rises_in_frame++;
      $display("REFERENCE RISE AT %m %0t in_frame %0d", $time, in_frame);
    end
    last = block_reference_valid;
  end

  final $display("REFERENCE RISE %m rises %0d in_frame %0d", rises, rises_in_frame);

endmodule

bind delay_line word_age_probe u_word_age_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .write_valid      (write_valid),
  .write_start      (write_start),
  .write_time_valid (write_time_valid),
  .write_time       (write_time),
  .now              (now)
);

bind frame_decoder reference_rise_probe u_reference_rise_probe (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .block_reference_valid (block_reference_valid),
  .in_frame              (in_frame)
);
