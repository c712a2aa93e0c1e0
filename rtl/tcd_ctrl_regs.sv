// Register file and request handling on the core clock
//
// A request is pending when the synchronized request toggle differs from our acknowledge
// toggle. We capture the held address and write data, decode them in the next cycle and
// answer at once, or after the pipeline has carried a maintenance slot for the per-tributary
// registers. The acknowledge toggle goes back with the read data and the error flag held
// behind it until the next request.
module tcd_ctrl_regs
  import tcd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      hclk_reset_core_n,
  input  logic                      scan_en,
  input  logic                      request,
  input  logic [9:0]                request_address,
  input  logic                      request_write,
  input  logic [12:0]               request_wdata,
  output logic                      acknowledge,
  output logic [31:0]               response_data,
  output logic                      response_error,
  output logic [NUM_TRIBS-1:0]      bind_enable,
  output logic [NUM_TRIBS-1:0][2:0] bind_port,
  output logic [NUM_TRIBS-1:0][2:0] bind_local,
  output logic [6:0]                lock_count,
  output logic [4:0]                unlock_count,
  output logic                      slot_valid,
  output logic [1:0]                slot_op,
  output logic [5:0]                slot_trib,
  input  logic                      slot_ready,
  input  logic                      slot_done,
  input  logic [31:0]               slot_data,
  input  logic                      init_done,
  input  logic [NUM_PORTS-1:0]      port_up,
  input  logic [NUM_PORTS-1:0][3:0] type_errors,
  input  logic [NUM_PORTS-1:0]      drop_pulse
);

  logic handshake_reset_n;
  logic request_sync;
  logic idle;
  logic detect;
  logic execute;
  logic slot_wait;
  logic abandoned;
  logic finish;

  logic [9:0] address;
  logic write;
  // Bit 7 of a write holds no field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic is_id;
  logic is_lock_cfg;
  logic is_status;
  logic is_trib_init;
  logic is_bind;
  logic is_port_counter;
  logic is_trib_slot;
  logic refused;
  logic needs_slot;
  logic lock_cfg_write;
  logic bind_write;
  logic counter_read;
  logic [31:0] bind_entry;
  logic [31:0] port_counter;
  logic [31:0] read_data;

  logic [NUM_PORTS-1:0][3:0] type_errors_step;
  logic [NUM_PORTS-1:0] drop_step;
  logic [NUM_PORTS-1:0][31:0] type_errors_count;
  logic [NUM_PORTS-1:0][31:0] drop_count;

  // Request crossing and detection
  tcd_sync u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_sync)
  );

  assign handshake_reset_n = core_reset_n & hclk_reset_core_n;
  assign idle = ~execute & ~slot_valid & ~slot_wait;
  assign detect = handshake_reset_n & idle & (request_sync != acknowledge);

  // Request capture
  // The AHB side holds these from its request toggle until our acknowledge, so they are stable
  // two edges before we sample them.
  always_ff @(posedge core_clk) begin
    if (detect) begin
      address <= request_address;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Address decode
  assign is_id = address == 10'h000;
  assign is_lock_cfg = address == 10'h001;
  assign is_status = address == 10'h002;
  assign is_trib_init = address == 10'h003;
  assign is_bind = address[9:6] == 4'b0001;
  assign is_port_counter = address[9:4] == 6'b001000;
  assign is_trib_slot = address[9:7] == 3'b010;

  // Before the init sweep ends every access is refused
  assign refused = ~init_done | ~(is_id | is_lock_cfg | is_status | is_trib_init | is_bind | is_port_counter | is_trib_slot);
  assign needs_slot = ~refused & ((is_trib_slot & ~write) | (is_trib_init & write));
  assign lock_cfg_write = execute & write & is_lock_cfg & init_done;
  assign bind_write = execute & write & is_bind & init_done;
  assign counter_read = execute & ~write & is_port_counter & init_done;

  // Read data
  assign bind_entry = {21'd0, bind_local[address[5:0]], 1'b0, bind_port[address[5:0]], 3'd0, bind_enable[address[5:0]]};
  assign port_counter = address[0] ? drop_count[address[3:1]] : type_errors_count[address[3:1]];

  always_comb begin
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_lock_cfg) begin
      read_data = {19'd0, unlock_count, 1'b0, lock_count};
    end else if (is_status) begin
      read_data = {16'd0, port_up, 7'd0, init_done};
    end else if (is_bind) begin
      read_data = bind_entry;
    end else if (is_port_counter) begin
      read_data = port_counter;
    end else begin
      read_data = '0;
    end
  end

  // Request state
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      execute <= 1'b0;
      slot_valid <= 1'b0;
      slot_wait <= 1'b0;
    end else begin
      execute <= detect;
      slot_valid <= (execute & needs_slot) | (slot_valid & ~slot_ready);
      slot_wait <= (slot_valid & slot_ready) | (slot_wait & ~slot_done);
    end
  end

  // Maintenance slot request
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slot_op <= SLOT_INIT;
      slot_trib <= 6'd0;
    end else if (execute & needs_slot) begin
      if (is_trib_init) begin
        slot_op <= SLOT_INIT;
        slot_trib <= wdata[5:0];
      end else begin
        slot_op <= address[0] ? SLOT_READ_STATUS : SLOT_READ_COUNTERS;
        slot_trib <= address[6:1];
      end
    end
  end

  // An hclk reset abandons a slot that is already on its way. The slot still runs to its end,
  // because the pipeline keeps it once asked, but its answer must not toggle the cleared
  // acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      abandoned <= 1'b0;
    end else if (idle) begin
      abandoned <= 1'b0;
    end else if (!hclk_reset_core_n) begin
      abandoned <= 1'b1;
    end
  end

  // Answer
  assign finish = (execute & ~needs_slot) | (slot_wait & slot_done & ~abandoned);

  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= ~acknowledge;
    end
  end

  // The error flag resets to 1, so an acknowledge that a reset clears reads as ERROR on the AHB
  // side, never as OKAY. The read data keeps its value through a reset. A reset that lands while
  // a real answer is crossing may then flip only the error flag, and the AHB side sees either
  // ERROR or the true data.
  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      response_error <= 1'b1;
    end else if (execute & ~needs_slot) begin
      response_error <= refused;
    end else if (finish) begin
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (execute & ~needs_slot) begin
      response_data <= read_data;
    end else if (finish) begin
      response_data <= slot_data;
    end
  end

  // Lock thresholds
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lock_count <= LOCK_COUNT_DEFAULT;
      unlock_count <= UNLOCK_COUNT_DEFAULT;
    end else if (lock_cfg_write) begin
      lock_count <= wdata[6:0];
      unlock_count <= wdata[12:8];
    end
  end

  // Binding table
  tcd_ctrl_bind u_bind (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .write(bind_write),
    .index(address[5:0]),
    .write_enable(wdata[0]),
    .write_port(wdata[6:4]),
    .write_local(wdata[10:8]),
    .bind_enable(bind_enable),
    .bind_port(bind_port),
    .bind_local(bind_local)
  );

  // Port counter inputs
  // The partitions sit up to the far end of the spine, so we register their counts before the
  // adders.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      type_errors_step <= '0;
      drop_step <= '0;
    end else begin
      type_errors_step <= type_errors;
      drop_step <= drop_pulse;
    end
  end

  // Port counters
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic type_errors_clear;
    logic drop_clear;

    assign type_errors_clear = counter_read & (address[3:1] == 3'(p)) & ~address[0];
    assign drop_clear = counter_read & (address[3:1] == 3'(p)) & address[0];

    tcd_ctrl_counter #(
      .WIDTH(32),
      .STEP_BITS(4)
    ) u_type_errors (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .step(type_errors_step[p]),
      .clear(type_errors_clear),
      .count(type_errors_count[p])
    );

    tcd_ctrl_counter #(
      .WIDTH(32),
      .STEP_BITS(1)
    ) u_drops (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .step(drop_step[p]),
      .clear(drop_clear),
      .count(drop_count[p])
    );
  end

endmodule
