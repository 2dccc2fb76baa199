// Pin time estimates of every lane's rx word count and of the transmit slots.
module deskew_controller (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tx_rst_n,             // tx reset in core_clk
  input  logic [3:0]        rx_rst_n,             // rx resets in core_clk
  input  logic [15:0]       core_time,
  input  logic [3:0][5:0]   rx_count_gray,
  input  logic [5:0]        tx_count_gray,
  output logic [3:0][19:0]  rx_time_ref,
  output logic [3:0][5:0]   rx_ref_count,
  output logic [3:0]        rx_ref_valid,
  output logic [19:0]       tx_slot_time,
  output logic [7:0]        tx_slot_ref,
  output logic              tx_ref_valid,
  output logic [4:0]        status
);

  logic [3:0]         rx_track_rst_n;
  logic [3:0]         rx_step_valid;
  logic [3:0][5:0]    rx_step_count;
  logic [3:0][25:0]   rx_step_time;
  logic [3:0]         rx_settled;

  logic               tx_track_rst_n;
  logic               tx_step_valid;
  logic [5:0]         tx_step_count;
  logic [25:0]        tx_step_time;
  logic               tx_settled;
  logic               tx_settled_delay;

  // RECEIVE LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx

    logic [19:0] rounded_time;
    logic [5:0]  unused_fraction;

    assign rx_track_rst_n[lane] = rst_n & rx_rst_n[lane];

    time_tracker u_tracker (
      .clk          (clk),
      .rst_n        (rx_track_rst_n[lane]),
      .core_time    (core_time),
      .count_gray   (rx_count_gray[lane]),
      .step_valid   (rx_step_valid[lane]),
      .step_count   (rx_step_count[lane]),
      .step_time    (rx_step_time[lane]),
      .settled      (rx_settled[lane])
    );

    assign {rounded_time, unused_fraction} = rx_step_time[lane] + 26'd32;

    always_ff @(posedge clk) begin
      if (!rx_track_rst_n[lane]) begin
        rx_time_ref[lane] <= '0;
        rx_ref_count[lane] <= '0;
        rx_ref_valid[lane] <= 1'b0;
      end else begin
        if (rx_step_valid[lane]) begin
          rx_time_ref[lane] <= rounded_time;
          rx_ref_count[lane] <= rx_step_count[lane];
        end
        rx_ref_valid[lane] <= rx_settled[lane];
      end
    end

  end

  // TRANSMIT REPLICA
  assign tx_track_rst_n = rst_n & tx_rst_n;

  time_tracker u_tx_tracker (
    .clk          (clk),
    .rst_n        (tx_track_rst_n),
    .core_time    (core_time),
    .count_gray   (tx_count_gray),
    .step_valid   (tx_step_valid),
    .step_count   (tx_step_count),
    .step_time    (tx_step_time),
    .settled      (tx_settled)
  );

  slot_converter u_slot_converter (
    .clk          (clk),
    .rst_n        (tx_track_rst_n),
    .step_valid   (tx_step_valid),
    .step_count   (tx_step_count),
    .step_time    (tx_step_time),
    .slot_time    (tx_slot_time),
    .slot_number  (tx_slot_ref)
  );

  // Settled flag aligned with the slot converter
  always_ff @(posedge clk) begin
    if (!tx_track_rst_n) begin
      tx_settled_delay <= 1'b0;
      tx_ref_valid <= 1'b0;
    end else begin
      tx_settled_delay <= tx_settled;
      tx_ref_valid <= tx_settled_delay;
    end
  end

  // DESKEW_STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {tx_ref_valid, rx_ref_valid};
    end
  end

endmodule
