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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_wr_en <= '0;
      reg_rd_en <= '0;
      reg_addr <= '0;
      reg_wr_data <= '0;
    end else begin
      for (int target = 0; target < 4; target++) begin
        reg_rd_en[target] <= read_busy[target];
        reg_wr_en[target] <= write_busy[target];
        if (read_busy[target]) begin
          reg_addr[target] <= read_address[read_source[target]][11:0];
        end else begin
          reg_addr[target] <= write_address[write_source[target]][11:0];
        end
        reg_wr_data[target] <= write_data[write_source[target]];
      end
    end
  end

  // TOP REGISTER WRITES
  logic        top_write;
  logic [11:0] top_write_address;
  logic [31:0] top_write_data;
  logic        key_write;
  logic        key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_write <= 1'b0;
      top_write_address <= '0;
      top_write_data <= '0;
    end else begin
      top_write <= write_busy[4];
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      rejected_count <= '0;
      refused_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (frame_accepted[lane]) begin
          accepted_count[lane] <= accepted_count[lane] + 32'd1;
        end
        if (frame_rejected[lane]) begin
          rejected_count[lane] <= rejected_count[lane] + 32'd1;
        end
        if (template_rejected[lane]) begin
          refused_count[lane] <= refused_count[lane] + 32'd1;
        end
      end
    end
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
      return_tag <= '0;
      return_address <= '0;
      lane_read_data <= '0;
    end else begin
      return_valid[0] <= read_pop;
      return_tag[0] <= read_tag;
      return_address[0] <= read_address;
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        return_valid[stage] <= return_valid[stage-1];
        return_tag[stage] <= return_tag[stage-1];
        return_address[stage] <= return_address[stage-1];
      end
      lane_read_data <= reg_rd_data;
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
      cfg_rd_tag <= '0;
      cfg_rd_data <= '0;
    end else begin
      cfg_rd_valid <= read_done;
      cfg_rd_tag <= return_tag[RETURN_STAGES-1];
      for (int source = 0; source < 4; source++) begin
        if (final_top[source]) begin
          cfg_rd_data[source] <= top_read_data[source];
        end else begin
          cfg_rd_data[source] <= lane_read_data[final_address[source][13:12]];
        end
      end
    end
  end

endmodule
