// Rockling-TCD shared parameters, formats and block rules
package tcd_pkg;

  // Sizes
  localparam int FIFO_DEPTH = 18;
  localparam int NUM_PORTS = 8;
  localparam int NUM_TRIBS = 64;
  localparam int WORD_BITS = 512;
  localparam int BLOCK_BITS = 513;
  localparam int SLOT_BITS = 66;
  localparam int LANE_BITS = 18;
  localparam int LANE_WORD_BITS = 72;
  localparam int ENTRY_BITS = 8 * SLOT_BITS + 3;
  localparam int PTR_BITS = 6;

  // Register defaults
  localparam logic [6:0] LOCK_COUNT_DEFAULT = 7'd64;
  localparam logic [4:0] UNLOCK_COUNT_DEFAULT = 5'd16;
  localparam logic [31:0] ID_VALUE = 32'h5443_4402;

  // Sync headers and the error block
  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [65:0] ERROR_BLOCK = {SYNC_CONTROL, 8'h1E, {8{7'h1E}}};

  // Order states
  typedef enum logic [1:0] {
    ORDER_UNKNOWN = 2'b00,
    ORDER_OUTSIDE = 2'b01,
    ORDER_INSIDE = 2'b10
  } order_state_t;

  // Block classes for the order rule
  typedef enum logic [1:0] {
    CLASS_D = 2'd0,
    CLASS_S = 2'd1,
    CLASS_T = 2'd2,
    CLASS_C = 2'd3
  } block_class_t;

  // CB_TYPE code to 64B/66B block type field
  function automatic logic [7:0] block_type(input logic [3:0] code);
    case (code)
      4'h1: block_type = 8'h1E;
      4'h2: block_type = 8'h2D;
      4'h3: block_type = 8'h33;
      4'h4: block_type = 8'h66;
      4'h5: block_type = 8'h55;
      4'h6: block_type = 8'h78;
      4'h7: block_type = 8'h4B;
      4'h8: block_type = 8'h87;
      4'h9: block_type = 8'h99;
      4'hA: block_type = 8'hAA;
      4'hB: block_type = 8'hB4;
      4'hC: block_type = 8'hCC;
      4'hD: block_type = 8'hD2;
      4'hE: block_type = 8'hE1;
      4'hF: block_type = 8'hFF;
      default: block_type = 8'h00;
    endcase
  endfunction

  // Class of a CB_TYPE code
  function automatic block_class_t code_class(input logic [3:0] code);
    case (code)
      4'h3, 4'h4, 4'h6: code_class = CLASS_S;
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF: code_class = CLASS_T;
      default: code_class = CLASS_C;
    endcase
  endfunction

  // Class of a rebuilt 66-bit block
  function automatic block_class_t slot_class(input logic [65:0] slot);
    if (slot[65:64] != SYNC_CONTROL) begin
      slot_class = CLASS_D;
    end else begin
      case (slot[63:56])
        8'h33, 8'h66, 8'h78: slot_class = CLASS_S;
        8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: slot_class = CLASS_T;
        default: slot_class = CLASS_C;
      endcase
    end
  endfunction

  // One step of the order rule: returns {error, next state}
  function automatic logic [2:0] order_step(input order_state_t state, input block_class_t cls);
    logic error;
    order_state_t next;
    error = 1'b0;
    next = ORDER_UNKNOWN;
    case (state)
      ORDER_OUTSIDE: begin
        case (cls)
          CLASS_C: next = ORDER_OUTSIDE;
          CLASS_S: next = ORDER_INSIDE;
          default: error = 1'b1;
        endcase
      end
      ORDER_INSIDE: begin
        case (cls)
          CLASS_D: next = ORDER_INSIDE;
          CLASS_T: next = ORDER_OUTSIDE;
          default: error = 1'b1;
        endcase
      end
      default: begin
        case (cls)
          CLASS_D: next = ORDER_UNKNOWN;
          CLASS_S: next = ORDER_INSIDE;
          default: next = ORDER_OUTSIDE;
        endcase
      end
    endcase
    order_step = {error, next};
  endfunction

  // Chain rule of the sync test on a 513-bit block: returns {pass, control rows N (0..8)}
  function automatic logic [4:0] chain_check(input logic [512:0] block);
    logic pass;
    logic found;
    logic [3:0] rows;
    logic [2:0] last_pos;
    logic [63:0] row;
    pass = 1'b1;
    found = 1'b0;
    rows = 4'd0;
    last_pos = 3'd0;
    if (block[512]) begin
      for (int r = 0; r < 8; r++) begin
        row = block[511 - 64 * r -: 64];
        if (!found) begin
          if (row[59:56] == 4'h0) pass = 1'b0;
          if (r > 0 && row[62:60] <= last_pos) pass = 1'b0;
          last_pos = row[62:60];
          rows = rows + 4'd1;
          if (!row[63]) found = 1'b1;
        end
      end
      if (!found) pass = 1'b0;
    end
    chain_check = {pass, rows};
  endfunction

  // Offset Gray code of a FIFO count, one bit change per step and at the wrap
  function automatic logic [PTR_BITS-1:0] count_to_gray(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] value;
    value = count + PTR_BITS'(32 - FIFO_DEPTH);
    count_to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_count(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    gray_to_count = value - PTR_BITS'(32 - FIFO_DEPTH);
  endfunction

  // Core pipeline
  localparam logic [1:0] SLOT_INIT = 2'd0;
  localparam logic [1:0] SLOT_READ_COUNTERS = 2'd1;
  localparam logic [1:0] SLOT_READ_STATUS = 2'd2;

  typedef struct packed {
    logic [1:0]  order_state;
    logic [7:0]  lock_losses;
    logic [23:0] block_errors;
    logic [4:0]  fail_count;
    logic [5:0]  window;
    logic [5:0]  pass_run;
    logic        lock;
    logic        lock_epoch;
    logic        fill_epoch;
    logic [9:0]  fill;
  } control_word_t;

endpackage
