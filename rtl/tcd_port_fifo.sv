// Elastic FIFO from core_clk into port_clk. Every entry has its own clock gate, so its data flops
// are plain and load only when the write pointer names them. Both pointers count modulo
// 2 * FIFO_DEPTH and cross in the package's offset Gray code, which changes one bit per step, the
// wrap included. Each step of the read pointer seen on core_clk returns one credit to the top.
module tcd_port_fifo (
  input  logic                           core_clk,
  input  logic                           core_flush,
  input  logic                           scan_en,
  input  logic                           port_up,
  input  logic                           write,
  input  logic [tcd_pkg::ENTRY_BITS-1:0] write_data,
  output logic                           core_empty,
  output logic                           credit,
  input  logic                           port_clk,
  input  logic                           port_flush,
  input  logic [2:0]                     read_slot,
  input  logic                           read_free,
  output logic                           port_empty,
  output logic [65:0]                    read_block,
  output logic [2:0]                     read_trib
);

  localparam int DEPTH = tcd_pkg::FIFO_DEPTH;
  localparam int PTR_BITS = tcd_pkg::PTR_BITS;
  localparam int SLOT_BITS = tcd_pkg::SLOT_BITS;

  // The write pointer holds count n as n + 32 - DEPTH, the input of the Gray code, so that no
  // adder lies in front of its code in the short core cycle. The package function adds back the
  // offset taken off here, and the two constants fold. Entry e is named by counts e and DEPTH + e.
  localparam logic [PTR_BITS-1:0] FIRST = PTR_BITS'(32 - DEPTH);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(31 + DEPTH);

  // The read pointer holds an index and a lap bit, because the index drives the read mux
  localparam logic [4:0] LAST_INDEX = 5'(DEPTH - 1);

  logic [PTR_BITS-1:0] write_value;
  logic [PTR_BITS-1:0] write_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_port;

  logic [4:0] read_index;
  logic [4:0] read_index_next;
  logic read_lap;
  logic read_lap_next;
  logic [PTR_BITS-1:0] read_count_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_core;
  logic [PTR_BITS-1:0] read_gray_seen;

  logic [tcd_pkg::ENTRY_BITS-1:0] entry [DEPTH];

  // Write pointer
  assign write_next = (write_value == LAST) ? FIRST : write_value + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      write_value <= FIRST;
      write_gray <= tcd_pkg::count_to_gray('0);
    end else if (write) begin
      write_value <= write_next;
      write_gray <= tcd_pkg::count_to_gray(write_next - FIRST);
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [tcd_pkg::ENTRY_BITS-1:0] data;

    assign load = write
               && (write_value == FIRST + PTR_BITS'(e) || write_value == PTR_BITS'(32 + e));

    tcd_clock_gate u_gate (
      .clk(core_clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[e] = data;
  end

  // Read pointer
  assign read_index_next = (read_index == LAST_INDEX) ? 5'd0 : read_index + 5'd1;
  assign read_lap_next = read_lap ^ (read_index == LAST_INDEX);
  assign read_count_next = read_lap_next ? PTR_BITS'(read_index_next) + PTR_BITS'(DEPTH)
                                          : PTR_BITS'(read_index_next);

  always_ff @(posedge port_clk) begin
    if (port_flush) begin
      read_index <= 5'd0;
      read_lap <= 1'b0;
      read_gray <= tcd_pkg::count_to_gray('0);
    end else if (read_free) begin
      read_index <= read_index_next;
      read_lap <= read_lap_next;
      read_gray <= tcd_pkg::count_to_gray(read_count_next);
    end
  end

  // Read mux, entry first and then slot, per bit column. Rows past the depth read as zero, so the
  // mux is defined for every index and not only for the ones the pointer reaches.
  for (genvar b = 0; b < SLOT_BITS; b++) begin : g_column
    logic [7:0] slot_bits;
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [31:0] entry_bits;
      for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        assign entry_bits[e] = entry[e][SLOT_BITS * s + b];
      end
      if (DEPTH < 32) begin : g_unused
        assign entry_bits[31:DEPTH] = '0;
      end
      assign slot_bits[s] = entry_bits[read_index];
    end
    assign read_block[b] = slot_bits[read_slot];
  end

  for (genvar b = 0; b < 3; b++) begin : g_trib
    logic [31:0] entry_bits;
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign entry_bits[e] = entry[e][8 * SLOT_BITS + b];
    end
    if (DEPTH < 32) begin : g_unused
      assign entry_bits[31:DEPTH] = '0;
    end
    assign read_trib[b] = entry_bits[read_index];
  end

  // Pointer crossings. A reset takes a pointer to zero in a jump of several bits. This is safe
  // because the same pin puts the other side into reset before the jump gets through its
  // synchronizer: a side is held from its third edge after the pin, and two core periods are
  // longer than one port period.
  tcd_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_sync (
    .clk(port_clk),
    .d(write_gray),
    .q(write_gray_port)
  );

  tcd_sync #(
    .WIDTH(PTR_BITS)
  ) u_read_sync (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_core)
  );

  assign port_empty = read_gray == write_gray_port;
  assign core_empty = write_gray == read_gray_core;

  // Credit return
  always_ff @(posedge core_clk) begin
    read_gray_seen <= read_gray_core;
    credit <= port_up && read_gray_core != read_gray_seen;
  end

endmodule
