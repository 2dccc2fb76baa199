// Register map of one lane: control, status, event counters, matcher and stage settings.
module lane_registers #(
  parameter int NUM_MATCHERS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          reg_wr_en,
  input  logic                          reg_rd_en,
  input  logic [11:0]                   reg_addr,
  input  logic [31:0]                   reg_wr_data,
  output logic [31:0]                   reg_rd_data,
  output logic                          jam_enable,
  output logic                          restart,
  output logic [11:0]                   truncate_length,
  input  logic                          block_lock,
  input  logic                          rx_ref_valid,
  input  logic                          tx_ref_valid,
  input  logic [16:0]                   events,
  output logic [NUM_MATCHERS-1:0]       match_enable,
  output logic [NUM_MATCHERS-1:0][7:0]  match_offset,
  output logic [NUM_MATCHERS-1:0][63:0] match_mask,
  output logic [NUM_MATCHERS-1:0][63:0] match_value,
  input  logic [NUM_MATCHERS-1:0][31:0] match_hits,
  output logic [3:0][NUM_MATCHERS-1:0]  stage_and,
  output logic [3:0][NUM_MATCHERS-1:0]  stage_or,
  output logic [3:0][15:0]              stage_threshold,
  output logic [3:0][2:0]               stage_action,
  output logic [3:0][1:0]               stage_next,
  input  logic [1:0]                    stage,
  input  logic [3:0][15:0]              stage_count
);

  localparam int NUM_EVENTS = 17;
  localparam logic [11:0] TRUNCATE_MINIMUM = 12'd64;

  // BUS PORT REGISTERS
  logic        bus_write;
  logic        bus_read;
  logic [11:0] bus_addr;
  logic [31:0] bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_addr <= '0;
      bus_data <= '0;
    end else begin
      bus_write <= reg_wr_en;
      bus_read <= reg_rd_en;
      bus_addr <= reg_addr;
      bus_data <= reg_wr_data;
    end
  end

  // ADDRESS DECODE
  logic       control_space;
  logic       match_space;
  logic       stage_space;
  logic [4:0] match_select;
  logic [1:0] stage_select;
  logic [2:0] field;

  assign control_space = (bus_addr[11:8] == 4'h0);
  assign match_space = (bus_addr[11:8] == 4'h1);
  assign stage_space = (bus_addr[11:8] == 4'h2) & (bus_addr[7:5] == 3'd0);
  assign match_select = bus_addr[7:3];
  assign stage_select = bus_addr[4:3];
  assign field = bus_addr[2:0];

  // The restart pulse is decoded without a register, so that it acts in the
  // same cycle as a register write.
  assign restart = bus_write & control_space & (bus_addr[7:0] == 8'h00) & bus_data[1];

  // CONFIGURATION REGISTERS
  // Each register sits behind its own clock gate. Reset opens every gate,
  // because the registers reset synchronously and need a clock edge for it.
  logic        control_clk;
  logic        truncate_clk;
  logic [11:0] truncate_setting;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((bus_write & control_space & (bus_addr[7:0] == 8'h00)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      jam_enable <= 1'b0;
    end else begin
      jam_enable <= bus_data[0];
    end
  end

  clock_gate u_truncate_gate (
    .clk         (clk),
    .enable      ((bus_write & control_space & (bus_addr[7:0] == 8'h01)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (truncate_clk)
  );

  always_ff @(posedge truncate_clk) begin
    if (!rst_n) begin
      truncate_setting <= TRUNCATE_MINIMUM;
    end else begin
      truncate_setting <= bus_data[11:0];
    end
  end

  assign truncate_length = (truncate_setting < TRUNCATE_MINIMUM) ? TRUNCATE_MINIMUM : truncate_setting;

  // MATCHER SETTINGS (0x100 + 8m)
  for (genvar m = 0; m < NUM_MATCHERS; m++) begin : g_match
    logic        selected;
    logic [5:0]  write_field;
    logic [5:0]  field_clk;
    logic [7:0]  offset;
    logic [31:0] mask_low;
    logic [31:0] mask_high;
    logic [31:0] value_low;
    logic [31:0] value_high;
    logic        enable;

    assign selected = bus_write & match_space & (match_select == 5'(m));

    // Gate 5 serves MATCH_ENABLE at field 6, since MATCH_HITS at field 5 is read only.
    for (genvar g = 0; g < 6; g++) begin : g_field
      assign write_field[g] = selected & (field == ((g == 5) ? 3'd6 : 3'(g)));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_field[g] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field_clk[g])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= bus_data[7:0];
      end
    end

    always_ff @(posedge field_clk[1]) begin
      if (!rst_n) begin
        mask_low <= '0;
      end else begin
        mask_low <= bus_data;
      end
    end

    always_ff @(posedge field_clk[2]) begin
      if (!rst_n) begin
        mask_high <= '0;
      end else begin
        mask_high <= bus_data;
      end
    end

    always_ff @(posedge field_clk[3]) begin
      if (!rst_n) begin
        value_low <= '0;
      end else begin
        value_low <= bus_data;
      end
    end

    always_ff @(posedge field_clk[4]) begin
      if (!rst_n) begin
        value_high <= '0;
      end else begin
        value_high <= bus_data;
      end
    end

    always_ff @(posedge field_clk[5]) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= bus_data[0];
      end
    end

    assign match_offset[m] = offset;
    assign match_mask[m] = {mask_high, mask_low};
    assign match_value[m] = {value_high, value_low};
    assign match_enable[m] = enable;
  end

  // STAGE SETTINGS (0x200 + 8s)
  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic                    selected;
    logic [3:0]              write_field;
    logic [3:0]              field_clk;
    logic [NUM_MATCHERS-1:0] and_select;
    logic [NUM_MATCHERS-1:0] or_select;
    logic [15:0]             threshold;
    logic [2:0]              action;
    logic [1:0]              next;

    assign selected = bus_write & stage_space & (stage_select == 2'(s));

    for (genvar f = 0; f < 4; f++) begin : g_field
      assign write_field[f] = selected & (field == 3'(f));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_field[f] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (!rst_n) begin
        and_select <= '0;
      end else begin
        and_select <= bus_data[NUM_MATCHERS-1:0];
      end
    end

    always_ff @(posedge field_clk[1]) begin
      if (!rst_n) begin
        or_select <= '0;
      end else begin
        or_select <= bus_data[NUM_MATCHERS-1:0];
      end
    end

    always_ff @(posedge field_clk[2]) begin
      if (!rst_n) begin
        threshold <= '0;
      end else begin
        threshold <= bus_data[15:0];
      end
    end

    always_ff @(posedge field_clk[3]) begin
      if (!rst_n) begin
        action <= '0;
        next <= '0;
      end else begin
        action <= bus_data[2:0];
        next <= bus_data[5:4];
      end
    end

    assign stage_and[s] = and_select;
    assign stage_or[s] = or_select;
    assign stage_threshold[s] = threshold;
    assign stage_action[s] = action;
    assign stage_next[s] = next;
  end

  // EVENT COUNTERS
  logic [NUM_EVENTS-1:0]       event_pulse;
  logic [NUM_EVENTS-1:0][31:0] event_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= events;
    end
  end

  for (genvar i = 0; i < NUM_EVENTS; i++) begin : g_event
    logic count_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        event_count[i] <= '0;
      end else begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // READ MUX
  logic [31:0] control_read;
  logic [31:0] match_read;
  logic [31:0] stage_read;

  always_comb begin
    control_read = '0;
    case (bus_addr[7:0])
      8'h00: control_read = {31'd0, jam_enable};
      8'h01: control_read = {20'd0, truncate_setting};
      8'h02: control_read = {26'd0, stage, 1'b0, tx_ref_valid, rx_ref_valid, block_lock};
      default: begin
        for (int i = 0; i < NUM_EVENTS; i++) begin
          if (bus_addr[7:0] == 8'(8'h10 + i)) begin
            control_read = event_count[i];
          end
        end
      end
    endcase
  end

  always_comb begin
    match_read = '0;
    for (int m = 0; m < NUM_MATCHERS; m++) begin
      if (match_select == 5'(m)) begin
        case (field)
          3'd0: match_read = {24'd0, match_offset[m]};
          3'd1: match_read = match_mask[m][31:0];
          3'd2: match_read = match_mask[m][63:32];
          3'd3: match_read = match_value[m][31:0];
          3'd4: match_read = match_value[m][63:32];
          3'd5: match_read = match_hits[m];
          3'd6: match_read = {31'd0, match_enable[m]};
          default: match_read = '0;
        endcase
      end
    end
  end

  always_comb begin
    stage_read = '0;
    case (field)
      3'd0: stage_read = 32'(stage_and[stage_select]);
      3'd1: stage_read = 32'(stage_or[stage_select]);
      3'd2: stage_read = {16'd0, stage_threshold[stage_select]};
      3'd3: stage_read = {26'd0, stage_next[stage_select], 1'b0, stage_action[stage_select]};
      3'd4: stage_read = {16'd0, stage_count[stage_select]};
      default: stage_read = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rd_data <= '0;
    end else if (bus_read) begin
      reg_rd_data <= ({32{control_space}} & control_read) | ({32{match_space}} & match_read) | ({32{stage_space}} & stage_read);
    end
  end

endmodule
