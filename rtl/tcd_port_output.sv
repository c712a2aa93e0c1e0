// Port side of the partition. Each port cycle sends one slot of the oldest FIFO entry, slot 0 to
// slot 7 in turn, and the entry is freed after slot 7. A read register follows the FIFO mux, so the
// parity of the 72-bit lane word has a port cycle of its own before the lane registers.
module tcd_port_output (
  input  logic        port_clk,
  input  logic        port_flush,
  input  logic        port_empty,
  output logic [2:0]  read_slot,
  output logic        read_free,
  input  logic [65:0] read_block,
  input  logic [2:0]  read_trib,
  output logic [71:0] lane_word
);

  logic sending;
  logic read_valid;
  logic [65:0] block;
  logic [2:0] trib;
  logic [71:0] word;

  localparam logic [71:0] IDLE_WORD = {2'b11, 70'd0};

  // Slot sequence
  assign sending = !port_flush && !port_empty;
  assign read_free = sending && read_slot == 3'd7;

  always_ff @(posedge port_clk) begin
    if (port_flush) begin
      read_slot <= 3'd0;
    end else if (sending) begin
      read_slot <= read_slot + 3'd1;
    end
  end

  // Read register
  always_ff @(posedge port_clk) begin
    if (port_flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sending;
    end
  end

  always_ff @(posedge port_clk) begin
    block <= read_block;
    trib <= read_trib;
  end

  // Lane word with odd parity
  assign word[65:0] = block;
  assign word[68:66] = trib;
  assign word[69] = 1'b1;
  assign word[70] = ~^word[35:0];
  assign word[71] = ~^word[69:36];

  // A running port with nothing to send gives the idle word, whose parity bits alone are set.
  // The lanes stay at 0 during a reset, so that a port in reset still reads as stopped.
  always_ff @(posedge port_clk) begin
    if (port_flush) begin
      lane_word <= '0;
    end else if (!read_valid) begin
      lane_word <= IDLE_WORD;
    end else begin
      lane_word <= word;
    end
  end

endmodule
