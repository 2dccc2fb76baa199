// In-band configuration: frame parsers, register access and the top registers.
module config_decoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // configuration words of each lane
  input  logic [3:0]        cfg_valid,
  input  logic [3:0][63:0]  cfg_data,
  input  logic [3:0]        cfg_first,
  input  logic [3:0]        cfg_last,
  input  logic [3:0][3:0]   cfg_bytes,
  input  logic [3:0][4:0]   cfg_tag,
  input  logic [3:0]        cfg_fcs_valid,
  input  logic [3:0]        cfg_fcs_good,
  output logic [3:0]        cfg_rd_valid,
  output logic [3:0][4:0]   cfg_rd_tag,
  output logic [3:0][31:0]  cfg_rd_data,

  // register bus of each lane
  output logic [3:0]        reg_wr_en,
  output logic [3:0]        reg_rd_en,
  output logic [3:0][11:0]  reg_addr,
  output logic [3:0][31:0]  reg_wr_data,
  input  logic [3:0][31:0]  reg_rd_data,

  // template writes into each lane's store
  output logic [3:0]        template_valid,
  output logic [3:0]        template_first,
  output logic [3:0][7:0]   template_address,
  output logic [3:0][63:0]  template_data,
  output logic [3:0]        template_end,
  output logic [3:0]        template_good,
  output logic [3:0][11:0]  template_length,
  input  logic [3:0]        template_refused,
  input  logic [3:0][31:0]  template_status,

  // timestamp
  output logic              time_lo_write,
  output logic              time_hi_write,
  output logic [31:0]       time_write_data,
  output logic              time_lo_read,
  input  logic [31:0]       timestamp_low,
  input  logic [15:0]       time_hi_latched,

  input  logic [4:0]        deskew_status
);

  localparam logic [3:0]  TARGET_TOP = 4'd4;
  localparam logic [11:0] ADDRESS_KEY = 12'h000;
  localparam logic [11:0] ADDRESS_TIME_LO = 12'h001;
  localparam logic [11:0] ADDRESS_TIME_HI = 12'h002;
  localparam logic [11:0] ADDRESS_VERSION = 12'h003;
  localparam logic [11:0] ADDRESS_DESKEW_STATUS = 12'h030;
  localparam logic [31:0] KEY_RESET = 32'h5A4A414D;
  localparam logic [31:0] VERSION = 32'h00010000;

  // A lane's read data reaches its port two cycles after reg_rd_en does.
  // With the output and input registers a read issued in cycle i has its
  // data in cycle i+4, and reads of the top registers are made in that same
  // cycle so that every lane's read data returns in command order.
  localparam int RETURN_STAGES = 4;

  logic [31:0] key;

  logic [3:0]        read_valid;
  logic [3:0][15:0]  read_address;
  logic [3:0][4:0]   read_tag;
  logic [3:0]        read_pop;
  logic [3:0]        read_done;

  logic [3:0]        write_valid;
  logic [3:0][15:0]  write_address;
  logic [3:0][31:0]  write_data;
  logic [3:0]        write_pop;

  logic [3:0]        frame_accepted;
  logic [3:0]        frame_rejected;
  logic [3:0]        template_rejected;

  // PARSERS
  for (genvar lane = 0; lane < 4; lane++) begin : g_parser
    config_parser u_parser (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .key               (key),
      .cfg_valid         (cfg_valid[lane]),
      .cfg_data          (cfg_data[lane]),
      .cfg_first         (cfg_first[lane]),
      .cfg_last          (cfg_last[lane]),
      .cfg_bytes         (cfg_bytes[lane]),
      .cfg_tag           (cfg_tag[lane]),
      .cfg_fcs_valid     (cfg_fcs_valid[lane]),
      .cfg_fcs_good      (cfg_fcs_good[lane]),
      .read_valid        (read_valid[lane]),
      .read_address      (read_address[lane]),
      .read_tag          (read_tag[lane]),
      .read_pop          (read_pop[lane]),
      .read_done         (read_done[lane]),
      .write_valid       (write_valid[lane]),
      .write_address     (write_address[lane]),
      .write_data        (write_data[lane]),
      .write_pop         (write_pop[lane]),
      .template_valid    (template_valid[lane]),
      .template_first    (template_first[lane]),
      .template_address  (template_address[lane]),
      .template_data     (template_data[lane]),
      .template_end      (template_end[lane]),
      .template_good     (template_good[lane]),
      .template_length   (template_length[lane]),
      .template_refused  (template_refused[lane]),
      .frame_accepted    (frame_accepted[lane]),
      .frame_rejected    (frame_rejected[lane]),
      .template_rejected (template_rejected[lane])
    );
  end

  // READ ARBITRATION
  // Reads take a lane's register bus ahead of writes. Parsers that read the
  // same lane are served in turn, and reads of the top never wait.
  logic [3:0][3:0] read_request;     // [target][source]
  logic [3:0][3:0] read_grant;
  logic [3:0]      read_busy;
  logic [3:0][1:0] read_turn;
  logic [3:0][1:0] read_source;
  logic [3:0]      read_top;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      read_top[source] = read_valid[source] & (read_address[source][15:12] >= TARGET_TOP);
      for (int target = 0; target < 4; target++) begin
        read_request[target][source] = read_valid[source] & (read_address[source][15:12] == 4'(target));
      end
    end
  end

  always_comb begin
    read_grant = '0;
    read_busy = '0;
    read_source = '0;
    for (int target = 0; target < 4; target++) begin
      for (int offset = 3; offset >= 0; offset--) begin
        if (read_request[target][2'(read_turn[target] + 2'(offset))]) begin
          read_source[target] = 2'(read_turn[target] + 2'(offset));
        end
      end
      read_busy[target] = |read_request[target];
      read_grant[target][read_source[target]] = read_busy[target];
    end
  end

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      read_pop[source] = read_top[source]
                       | read_grant[0][source] | read_grant[1][source]
                       | read_grant[2][source] | read_grant[3][source];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= '0;
    end else begin
      for (int target = 0; target < 4; target++) begin
        if (read_busy[target]) begin
          read_turn[target] <= read_source[target] + 2'd1;
        end
      end
    end
  end

  // COMMIT ARBITRATION
  // A free bus takes one committed write a cycle, lowest lane first, so the
  // highest lane's value is the one that stays.
  logic [4:0][3:0] write_request;    // [target][source], target 4 is the top
  logic [4:0]      write_busy;
  logic [4:0][1:0] write_source;
  logic [3:0]      write_nowhere;

  always_comb begin
    write_request = '0;
    for (int source = 0; source < 4; source++) begin
      write_nowhere[source] = write_valid[source] & (write_address[source][15:12] > TARGET_TOP);
      for (int target = 0; target < 5; target++) begin
        write_request[target][source] = write_valid[source] & (write_address[source][15:12] == 4'(target));
      end
    end
  end

  always_comb begin
    write_pop = write_nowhere;
    write_busy = '0;
    write_source = '0;
    for (int target = 0; target < 5; target++) begin
      for (int source = 3; source >= 0; source--) begin
        if (write_request[target][source]) begin
          write_source[target] = 2'(source);
        end
      end
      if (target < 4) begin
        write_busy[target] = (|write_request[target]) & ~read_busy[target];
      end else begin
        write_busy[target] = |write_request[target];
      end
      if (write_busy[target]) begin
        write_pop[write_source[target]] = 1'b1;
      end
    end
  end

  // LANE REGISTER BUSES
  // A lane reads the address and data only behind reg_rd_en or reg_wr_en.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_wr_en <= '0;
      reg_rd_en <= '0;
    end else begin
      reg_rd_en <= read_busy;
      reg_wr_en <= write_busy[3:0];
    end
  end

  for (genvar target = 0; target < 4; target++) begin : g_bus
    logic        bus_clk;
    logic [11:0] address;
    logic [31:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_busy[target] | write_busy[target] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      if (!rst_n) begin
        address <= '0;
        data <= '0;
      end else begin
        if (read_busy[target]) begin
          address <= read_address[read_source[target]][11:0];
        end else begin
          address <= write_address[write_source[target]][11:0];
        end
        data <= write_data[write_source[target]];
      end
    end

    assign reg_addr[target] = address;
    assign reg_wr_data[target] = data;
  end

  // TOP REGISTER WRITES
  logic        top_write;
  logic [11:0] top_write_address;
  logic [31:0] top_write_data;
  logic        key_write;
  logic        key_clk;
  logic        top_write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_write <= 1'b0;
    end else begin
      top_write <= write_busy[4];
    end
  end

  clock_gate u_top_write_gate (
    .clk         (clk),
    .enable      (write_busy[4] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (top_write_clk)
  );

  always_ff @(posedge top_write_clk) begin
    if (!rst_n) begin
      top_write_address <= '0;
      top_write_data <= '0;
    end else begin
      top_write_address <= write_address[write_source[4]][11:0];
      top_write_data <= write_data[write_source[4]];
    end
  end

  assign key_write = top_write & (top_write_address == ADDRESS_KEY);
  assign time_lo_write = top_write & (top_write_address == ADDRESS_TIME_LO);
  assign time_hi_write = top_write & (top_write_address == ADDRESS_TIME_HI);
  assign time_write_data = top_write_data;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key <= KEY_RESET;
    end else begin
      key <= top_write_data;
    end
  end

  // FRAME COUNTERS
  logic [3:0][31:0] accepted_count;
  logic [3:0][31:0] rejected_count;
  logic [3:0][31:0] refused_count;

  // Each counter steps behind a clock gate opened by its increment.
  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    logic        accepted_clk;
    logic        rejected_clk;
    logic        refused_clk;
    logic [31:0] accepted;
    logic [31:0] rejected;
    logic [31:0] refused;

    clock_gate u_accepted_gate (
      .clk         (clk),
      .enable      (frame_accepted[lane] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (accepted_clk)
    );

    clock_gate u_rejected_gate (
      .clk         (clk),
      .enable      (frame_rejected[lane] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (rejected_clk)
    );

    clock_gate u_refused_gate (
      .clk         (clk),
      .enable      (template_rejected[lane] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (refused_clk)
    );

    always_ff @(posedge accepted_clk) begin
      if (!rst_n) begin
        accepted <= '0;
      end else begin
        accepted <= accepted + 32'd1;
      end
    end

    always_ff @(posedge rejected_clk) begin
      if (!rst_n) begin
        rejected <= '0;
      end else begin
        rejected <= rejected + 32'd1;
      end
    end

    always_ff @(posedge refused_clk) begin
      if (!rst_n) begin
        refused <= '0;
      end else begin
        refused <= refused + 32'd1;
      end
    end

    assign accepted_count[lane] = accepted;
    assign rejected_count[lane] = rejected;
    assign refused_count[lane] = refused;
  end

  // READ RETURN
  logic [RETURN_STAGES-1:0][3:0]       return_valid;
  logic [RETURN_STAGES-1:0][3:0][4:0]  return_tag;
  logic [RETURN_STAGES-1:0][3:0][15:0] return_address;
  logic [3:0][31:0]                    lane_read_data;
  logic [3:0][15:0]                    final_address;
  logic [3:0][31:0]                    top_read_data;
  logic [3:0]                          final_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      lane_read_data <= '0;
    end else begin
      return_valid[0] <= read_pop;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        return_valid[stage] <= return_valid[stage-1];
      end
      lane_read_data <= reg_rd_data;
    end
  end

  // Tag and address of a read step only with the read's valid, and are
  // used only where it is set.
  for (genvar source = 0; source < 4; source++) begin : g_return
    for (genvar stage = 0; stage < RETURN_STAGES; stage++) begin : g_stage
      logic        stage_clk;
      logic        load;
      logic [4:0]  load_tag;
      logic [15:0] load_address;
      logic [4:0]  tag;
      logic [15:0] address;

      if (stage == 0) begin : g_first
        assign load = read_pop[source];
        assign load_tag = read_tag[source];
        assign load_address = read_address[source];
      end else begin : g_next
        assign load = return_valid[stage-1][source];
        assign load_tag = return_tag[stage-1][source];
        assign load_address = return_address[stage-1][source];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        if (!rst_n) begin
          tag <= '0;
          address <= '0;
        end else begin
          tag <= load_tag;
          address <= load_address;
        end
      end

      assign return_tag[stage][source] = tag;
      assign return_address[stage][source] = address;
    end
  end

  assign final_address = return_address[RETURN_STAGES-1];
  assign read_done = return_valid[RETURN_STAGES-1];

  // TOP REGISTER READS
  always_comb begin
    time_lo_read = 1'b0;
    for (int source = 0; source < 4; source++) begin
      final_top[source] = final_address[source][15:12] >= TARGET_TOP;
      top_read_data[source] = '0;
      if (final_address[source][15:12] == TARGET_TOP) begin
        case (final_address[source][11:0])
          ADDRESS_KEY:           top_read_data[source] = key;
          ADDRESS_TIME_LO:       top_read_data[source] = timestamp_low;
          ADDRESS_TIME_HI:       top_read_data[source] = {16'd0, time_hi_latched};
          ADDRESS_VERSION:       top_read_data[source] = VERSION;
          12'h010:               top_read_data[source] = template_status[0];
          12'h011:               top_read_data[source] = template_status[1];
          12'h012:               top_read_data[source] = template_status[2];
          12'h013:               top_read_data[source] = template_status[3];
          12'h020:               top_read_data[source] = accepted_count[0];
          12'h021:               top_read_data[source] = accepted_count[1];
          12'h022:               top_read_data[source] = accepted_count[2];
          12'h023:               top_read_data[source] = accepted_count[3];
          12'h024:               top_read_data[source] = rejected_count[0];
          12'h025:               top_read_data[source] = rejected_count[1];
          12'h026:               top_read_data[source] = rejected_count[2];
          12'h027:               top_read_data[source] = rejected_count[3];
          12'h028:               top_read_data[source] = refused_count[0];
          12'h029:               top_read_data[source] = refused_count[1];
          12'h02A:               top_read_data[source] = refused_count[2];
          12'h02B:               top_read_data[source] = refused_count[3];
          ADDRESS_DESKEW_STATUS: top_read_data[source] = {27'd0, deskew_status};
          default:               top_read_data[source] = '0;
        endcase
        if (read_done[source] & (final_address[source][11:0] == ADDRESS_TIME_LO)) begin
          time_lo_read = 1'b1;
        end
      end
    end
  end

  // READ DATA TO THE LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rd_valid <= '0;
    end else begin
      cfg_rd_valid <= read_done;
    end
  end

  // A lane takes the tag and data only behind cfg_rd_valid.
  for (genvar source = 0; source < 4; source++) begin : g_read_data
    logic        read_data_clk;
    logic [4:0]  tag;
    logic [31:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done[source] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      if (!rst_n) begin
        tag <= '0;
        data <= '0;
      end else begin
        tag <= return_tag[RETURN_STAGES-1][source];
        if (final_top[source]) begin
          data <= top_read_data[source];
        end else begin
          data <= lane_read_data[final_address[source][13:12]];
        end
      end
    end

    assign cfg_rd_tag[source] = tag;
    assign cfg_rd_data[source] = data;
  end

endmodule
