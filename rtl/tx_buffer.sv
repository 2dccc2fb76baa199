// Asynchronous FIFO that carries encoded blocks from core_clk into tx_clk.
module tx_buffer #(
  parameter int WIDTH = 76,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_free,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             scan_en
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  // WRITE SIDE
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_pointer_next;
  logic [ADDR_WIDTH:0] write_pointer_gray;
  logic [ADDR_WIDTH:0] read_pointer_gray_wr;   // read pointer seen by the writer
  logic [ADDR_WIDTH:0] read_pointer_wr;
  logic [ADDR_WIDTH:0] free_count;
  logic                write_ready;            // writer out of reset
  logic                reader_ready;           // reader out of reset, seen by the writer
  logic                full;
  logic                write_enable;

  always_comb begin
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      read_pointer_wr[i] = ^(read_pointer_gray_wr >> i);
    end
  end

  assign full = (write_pointer_gray == {~read_pointer_gray_wr[ADDR_WIDTH:ADDR_WIDTH-1], read_pointer_gray_wr[ADDR_WIDTH-2:0]});
  assign write_enable = wr_valid & reader_ready & ~full;
  assign write_pointer_next = write_enable ? write_pointer + 1'b1 : write_pointer;
  assign free_count = (ADDR_WIDTH + 1)'(DEPTH) - (write_pointer_next - read_pointer_wr);

  // wr_free counts the entries left after this cycle's write, against a read
  // pointer that lags, so it never shows more room than there is.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      write_ready <= 1'b0;
      wr_free <= '0;
    end else begin
      write_ready <= 1'b1;
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      wr_free <= reader_ready ? 5'(free_count) : 5'd0;
    end
  end

  // STORAGE
  // Each entry has its own clock gate, which is also open during reset so
  // that the entries are cleared like every other register. Because the
  // writer clears them at once, both ends' resets must assert together (each
  // end synchronizes the same combined reset). A reader still running after
  // the writer's reset would otherwise deliver cleared entries.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    assign entry_write = (write_enable & (write_pointer[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))) | ~wr_rst_n;

    clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!wr_rst_n) begin
        entry <= '0;
      end else begin
        entry <= wr_data;
      end
    end

    assign storage[i] = entry;
  end

  // CROSSINGS
  // The ready flags hold each side back until the other has left reset, so
  // the reader never takes a pointer that the writer has yet to reset.
  logic [ADDR_WIDTH:0] read_pointer_gray;
  logic [ADDR_WIDTH:0] write_pointer_gray_rd;  // write pointer seen by the reader
  logic                read_ready;             // reader out of reset
  logic                writer_ready;           // writer out of reset, seen by the reader

  gray_synchronizer #(.WIDTH(ADDR_WIDTH + 1)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_wr)
  );

  gray_synchronizer #(.WIDTH(1)) u_read_ready_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_ready),
    .q     (reader_ready)
  );

  gray_synchronizer #(.WIDTH(ADDR_WIDTH + 1)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_rd)
  );

  gray_synchronizer #(.WIDTH(1)) u_write_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_ready),
    .q     (writer_ready)
  );

  // READ SIDE
  // The head entry sits in rd_data and is replaced as soon as it is popped.
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_pointer_next;
  logic                head_load;

  assign head_load = writer_ready & (read_pointer_gray != write_pointer_gray_rd) & (~rd_valid | rd_en);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_ready <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      read_ready <= 1'b1;
      if (head_load) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        rd_valid <= 1'b1;
        rd_data <= storage[read_pointer[ADDR_WIDTH-1:0]];
      end else if (rd_en) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
