// Delay line that keeps every frame entry until its arrival time plus a fixed delay.
module delay_line #(
  parameter logic [19:0] RELEASE_DELAY = 20'd1128    // 1/16 ns
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] now,                 // time of this cycle, 1/16 ns

  // write port
  input  logic        write_valid,
  input  logic        write_start,
  input  logic [19:0] write_time,
  input  logic        write_time_valid,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_bytes,
  input  logic        write_last,
  input  logic        write_closed,
  input  logic        write_error_low,
  input  logic        write_error_high,
  output logic [4:0]  write_index,

  // read data of configuration read commands
  input  logic        read_data_valid,
  input  logic [4:0]  read_data_tag,
  input  logic [31:0] read_data,           // bytes 4 to 7 of the command, byte 4 most significant

  // head entry
  output logic        head_valid,
  output logic        head_new,            // first cycle of this entry at the head
  output logic        head_due,
  output logic        head_start,
  output logic [19:0] head_time,
  output logic        head_unsettled,
  output logic [63:0] head_data,
  output logic [3:0]  head_bytes,
  output logic        head_last,
  output logic        head_closed,
  output logic        head_error_low,
  output logic        head_error_high,
  input  logic        pop,

  // entry behind the head
  output logic        next_valid,
  output logic        next_start,
  output logic [3:0]  next_bytes,
  output logic        next_last,
  output logic        next_closed,
  output logic        next_error
);

  // Entries are normally 10 to 25 ns old when written. A time outside
  // 0 to 48 ns, or one from an unsettled estimate, is replaced by a time
  // 16 ns ago so that the line keeps moving, and a start with it is marked.
  localparam logic [19:0] MAX_AGE = 20'd768;
  localparam logic [19:0] FALLBACK_AGE = 20'd256;
  localparam logic [19:0] CYCLE = 20'd16;

  // Low part: start 61, time 60:41, unsettled 40, bytes 0 to 3 in 39:8,
  // byte count 7:4, last 3, closed 2, error low 1, error high 0
  localparam int LOW_WIDTH = 62;
  localparam int HIGH_WIDTH = 32;          // bytes 4 to 7

  // WRITE SIDE
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  used;
  logic        write_enable;
  logic [19:0] write_age;
  logic        time_sane;
  logic [19:0] stored_time;
  logic [LOW_WIDTH-1:0]  write_low;
  logic [HIGH_WIDTH-1:0] write_high;
  logic [HIGH_WIDTH-1:0] read_data_swapped;

  assign used = write_pointer - read_pointer;
  assign write_enable = write_valid & (used != 6'd32);
  assign write_index = write_pointer[4:0];

  assign write_age = now - write_time;
  assign time_sane = write_time_valid & (write_age <= MAX_AGE);
  assign stored_time = time_sane ? write_time : now - FALLBACK_AGE;

  assign write_low = {write_start, stored_time, write_start & ~time_sane, write_data[31:0], write_bytes,
                      write_last, write_closed, write_error_low, write_error_high};
  assign write_high = write_data[63:32];
  assign read_data_swapped = {read_data[7:0], read_data[15:8], read_data[23:16], read_data[31:24]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // STORAGE
  // Each entry has one clock gate for the fields written once and one for
  // bytes 4 to 7, which read data may replace later. Reset opens both.
  logic [31:0][LOW_WIDTH-1:0]  storage_low;
  logic [31:0][HIGH_WIDTH-1:0] storage_high;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic                  entry_write;
    logic                  entry_update;
    logic                  low_clock;
    logic                  high_clock;
    logic [LOW_WIDTH-1:0]  low;
    logic [HIGH_WIDTH-1:0] high;

    assign entry_write = write_enable & (write_pointer[4:0] == 5'(i));
    assign entry_update = read_data_valid & (read_data_tag == 5'(i));

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (entry_write | entry_update | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (!rst_n) begin
        low <= '0;
      end else begin
        low <= write_low;
      end
    end

    always_ff @(posedge high_clock) begin
      if (!rst_n) begin
        high <= '0;
      end else if (entry_write) begin
        high <= write_high;
      end else begin
        high <= read_data_swapped;
      end
    end

    assign storage_low[i] = low;
    assign storage_high[i] = high;
  end

  // ENTRY BEHIND THE HEAD
  logic [4:0]            behind_pointer;
  logic [LOW_WIDTH-1:0]  behind_low;
  logic [HIGH_WIDTH-1:0] behind_high;

  assign behind_pointer = read_pointer[4:0] + 5'd1;
  assign behind_low = storage_low[behind_pointer];
  assign behind_high = storage_high[behind_pointer];

  // The editor's pop depends on the entry behind the head. Its fields are
  // kept in registers for both possible heads of the next cycle, so that
  // no read multiplexer lies on the pop path.
  logic [7:0] behind_fields;
  logic [7:0] second_fields;
  logic [7:0] write_fields;
  logic [7:0] first_fields_next;
  logic [7:0] second_fields_next;
  logic [4:0] second_pointer;
  logic       popped;

  function automatic logic [7:0] entry_flags(input logic start, input logic [7:0] tail);
    return {start, tail[7:2], tail[1] | tail[0]};
  endfunction

  logic                 second_start;
  logic [7:0]           second_tail;
  logic                 write_behind;
  logic                 write_second;

  assign second_pointer = read_pointer[4:0] + 5'd2;
  assign second_start = storage_low[second_pointer][61];
  assign second_tail = storage_low[second_pointer][7:0];
  assign write_fields = entry_flags(write_low[61], write_low[7:0]);
  assign write_behind = write_enable & (write_pointer[4:0] == behind_pointer);
  assign write_second = write_enable & (write_pointer[4:0] == second_pointer);
  assign first_fields_next = write_behind ? write_fields : entry_flags(behind_low[61], behind_low[7:0]);
  assign second_fields_next = write_second ? write_fields : entry_flags(second_start, second_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_fields <= '0;
      second_fields <= '0;
      popped <= 1'b0;
    end else begin
      behind_fields <= first_fields_next;
      second_fields <= second_fields_next;
      popped <= pop & head_valid;
    end
  end

  assign next_valid = (used > 6'd1);
  assign {next_start, next_bytes, next_last, next_closed, next_error} = popped ? second_fields : behind_fields;

  // HEAD REGISTER
  // The head is loaded from the entry behind it on a pop, or from the write
  // port when the line is empty or the entry is being written. due is set
  // for the next cycle, so that no compare lies on the pop path.
  logic                  load_behind;
  logic                  load_write;
  logic                  head_load;
  logic [LOW_WIDTH-1:0]  load_low;
  logic [HIGH_WIDTH-1:0] load_high;
  logic [19:0]           threshold_next;      // next cycle's time less the delay
  logic signed [19:0]    due_margin_head;
  logic signed [19:0]    due_margin_load;

  assign load_behind = pop & (used > 6'd1);
  assign load_write = write_enable & ((~head_valid) | (pop & (used == 6'd1)));
  assign head_load = load_behind | load_write;
  assign read_pointer_next = read_pointer + {5'd0, pop & head_valid};

  always_comb begin
    if (load_write) begin
      load_low = write_low;
      load_high = write_high;
    end else begin
      load_low = behind_low;
      load_high = behind_high;
      if (read_data_valid & (read_data_tag == behind_pointer)) begin
        load_high = read_data_swapped;
      end
    end
  end

  assign due_margin_head = signed'(threshold_next - head_time);
  assign due_margin_load = signed'(threshold_next - behind_low[60:41]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      head_valid <= 1'b0;
      head_new <= 1'b0;
      head_due <= 1'b0;
      head_start <= 1'b0;
      head_time <= '0;
      head_unsettled <= 1'b0;
      head_data <= '0;
      head_bytes <= '0;
      head_last <= 1'b0;
      head_closed <= 1'b0;
      head_error_low <= 1'b0;
      head_error_high <= 1'b0;
      threshold_next <= '0;
    end else begin
      // time of the cycle after next, less the delay: compared next cycle
      threshold_next <= now + CYCLE + CYCLE - RELEASE_DELAY;
      read_pointer <= read_pointer_next;
      head_new <= head_load;
      if (head_load) begin
        head_valid <= 1'b1;
        {head_start, head_time, head_unsettled, head_data[31:0], head_bytes, head_last, head_closed,
         head_error_low, head_error_high} <= load_low;
        head_data[63:32] <= load_high;
        // An entry written straight to the head is at most 48 ns old, so it
        // is never due in its first cycle.
        head_due <= ~load_write & (due_margin_load >= 20'sd0);
      end else begin
        if (pop) begin
          head_valid <= 1'b0;
        end
        if (read_data_valid & (read_data_tag == read_pointer[4:0]) & head_valid & ~pop) begin
          head_data[63:32] <= read_data_swapped;
        end
        head_due <= (due_margin_head >= 20'sd0);
      end
    end
  end

endmodule
