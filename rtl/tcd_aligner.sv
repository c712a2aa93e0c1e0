// Stages R1 to R4 join each word to its tributary's residue and cut at most one 513-bit block.
// The residue is always the tail of the tributary's previous word, so the word itself goes to
// macros 0 to 7 in R1. The fill count closes a one-cycle loop in R2, where it is taken from the
// youngest older word or slot of the tributary in the stages ahead, the last two context writes
// or the memory. R2 and R3 then shift the joined residue and word by the new fill.
module tcd_aligner (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 launch_valid,
  input  logic                 launch_word,
  input  logic [1:0]           launch_op,
  input  logic                 launch_answer,
  input  logic [5:0]           launch_trib,
  input  logic                 launch_enable,
  input  logic [2:0]           launch_port,
  input  logic [2:0]           launch_local,
  input  logic                 launch_reserved,
  input  logic [511:0]         launch_data,

  output logic                 context_read_enable,
  output logic                 residue_read_enable,
  output logic [5:0]           context_read_address,
  input  logic [511:0]         residue_read_data,
  input  logic [63:0]          control_read_data,
  output logic                 residue_write_enable,
  output logic [5:0]           residue_write_address,
  output logic [511:0]         residue_write_data,

  input  logic                 r5_valid,
  input  logic [5:0]           r5_trib,
  input  logic [10:0]          r5_fill,
  input  logic                 history_valid,
  input  logic [5:0]           history_trib,
  input  logic [1:0][10:0]     history_fill,
  input  logic [63:0]          slip_request,
  output logic                 slip_take,
  output logic [5:0]           slip_take_trib,

  output logic                 r4_valid,
  output logic                 r4_word,
  output logic [1:0]           r4_op,
  output logic                 r4_answer,
  output logic [5:0]           r4_trib,
  output logic                 r4_enable,
  output logic [2:0]           r4_port,
  output logic [2:0]           r4_local,
  output logic                 r4_reserved,
  output logic                 r4_present,
  output logic [10:0]          r4_fill,
  output logic [63:11]         r4_control,
  output logic [512:0]         r4_block
);

  // R1
  logic                 r1_valid;
  logic                 r1_word;
  logic [1:0]           r1_op;
  logic                 r1_answer;
  logic [5:0]           r1_trib;
  logic                 r1_enable;
  logic [2:0]           r1_port;
  logic [2:0]           r1_local;
  logic                 r1_reserved;
  logic [511:0]         r1_data;

  // R2
  logic                 r2_valid;
  logic                 r2_word;
  logic [1:0]           r2_op;
  logic                 r2_answer;
  logic [5:0]           r2_trib;
  logic                 r2_enable;
  logic [2:0]           r2_port;
  logic [2:0]           r2_local;
  logic                 r2_reserved;
  logic [511:0]         r2_data;
  logic [511:0]         r2_residue;
  logic [63:0]          r2_control;
  logic [5:0]           r2_select;
  logic                 r2_init_ahead;

  // R3
  logic                 r3_valid;
  logic                 r3_word;
  logic [1:0]           r3_op;
  logic                 r3_answer;
  logic [5:0]           r3_trib;
  logic                 r3_enable;
  logic [2:0]           r3_port;
  logic [2:0]           r3_local;
  logic                 r3_reserved;
  logic                 r3_present;
  logic [10:0]          r3_fill;
  logic [63:11]         r3_control;
  logic [4:0]           r3_fine;
  logic [543:0]         r3_window;

  logic                 residue_bypass;
  logic [5:1]           match;
  logic [5:0]           select;
  logic                 init_ahead;
  logic [10:0]          fill_source;
  logic [9:0]           fill;
  logic                 epoch;
  logic                 slip;
  logic [9:0]           fill_next;
  logic                 epoch_next;
  logic                 present;
  logic [8:0]           shift;
  logic [543:0]         coarse;
  logic [512:0]         fine_shifted;

  // Context read
  // All nine macros are read on the launch edge at the launching tributary's entry.
  assign context_read_enable = launch_valid;
  assign residue_read_enable = launch_valid & launch_word;
  assign context_read_address = launch_trib;

  // R1 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_word <= launch_word;
    r1_op <= launch_op;
    r1_answer <= launch_answer;
    r1_trib <= launch_trib;
    r1_enable <= launch_enable;
    r1_port <= launch_port;
    r1_local <= launch_local;
    r1_reserved <= launch_reserved;
    r1_data <= launch_data;
  end

  // Residue write
  assign residue_write_enable = r1_valid & r1_word;
  assign residue_write_address = r1_trib;
  assign residue_write_data = r1_data;

  // Residue bypass
  // The word one cycle ahead writes its residue on the edge that reads ours, which the macro
  // leaves undefined. A word two or more cycles ahead has already written.
  assign residue_bypass = r2_valid & r2_word & (r2_trib == r1_trib);

  // Fill bypass selects
  // Entries are ordered by distance ahead in R2: stages R3, R4 and R5, then the last two
  // context writes. The memory answers only when none of them holds the tributary.
  assign match[1] = r2_valid & (r2_trib == r1_trib);
  assign match[2] = r3_valid & (r3_trib == r1_trib);
  assign match[3] = r4_valid & (r4_trib == r1_trib);
  assign match[4] = r5_valid & (r5_trib == r1_trib);
  assign match[5] = history_valid & (history_trib == r1_trib);

  assign select[0] = match[1];
  assign select[1] = match[2] & !match[1];
  assign select[2] = match[3] & !(|match[2:1]);
  assign select[3] = match[4] & !(|match[3:1]);
  assign select[4] = match[5] & !(|match[4:1]);
  assign select[5] = !(|match);

  // An init slot ahead in R3 to R5 has cleared, or is about to clear, the slip request of
  // its tributary, so a request seen behind it belongs to the stream before the init.
  assign init_ahead = (match[1] & !r2_word & (r2_op == tcd_pkg::SLOT_INIT))
                    | (match[2] & !r3_word & (r3_op == tcd_pkg::SLOT_INIT))
                    | (match[3] & !r4_word & (r4_op == tcd_pkg::SLOT_INIT));

  // R2 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_word <= r1_word;
    r2_op <= r1_op;
    r2_answer <= r1_answer;
    r2_trib <= r1_trib;
    r2_enable <= r1_enable;
    r2_port <= r1_port;
    r2_local <= r1_local;
    r2_reserved <= r1_reserved;
    r2_data <= r1_data;
    r2_residue <= residue_bypass ? r2_data : residue_read_data;
    r2_control <= control_read_data;
    r2_select <= select;
    r2_init_ahead <= init_ahead;
  end

  // Fill source
  always_comb begin
    fill_source = ({11{r2_select[0]}} & r3_fill)
                | ({11{r2_select[1]}} & r4_fill)
                | ({11{r2_select[2]}} & r5_fill)
                | ({11{r2_select[3]}} & history_fill[0])
                | ({11{r2_select[4]}} & history_fill[1])
                | ({11{r2_select[5]}} & r2_control[10:0]);
  end

  assign fill = fill_source[9:0];
  assign epoch = fill_source[10];

  // Slip
  assign slip = r2_valid & r2_word & slip_request[r2_trib] & !r2_init_ahead;
  assign slip_take = slip;
  assign slip_take_trib = r2_trib;

  // Next fill
  // A slip at a fill of 0 drops the word's first bit and leaves 511 bits.
  always_comb begin
    fill_next = fill;
    epoch_next = epoch;
    present = 1'b0;
    if (!r2_word) begin
      if (r2_op == tcd_pkg::SLOT_INIT) begin
        fill_next = '0;
        epoch_next = 1'b0;
      end
    end else if (slip) begin
      epoch_next = !epoch;
      if (fill >= 10'd2) begin
        fill_next = fill - 10'd2;
        present = 1'b1;
      end else if (fill == 10'd1) begin
        fill_next = 10'd512;
      end else begin
        fill_next = 10'd511;
      end
    end else begin
      if (fill != 10'd0) begin
        fill_next = fill - 10'd1;
        present = 1'b1;
      end else begin
        fill_next = 10'd512;
      end
    end
  end

  // Coarse shift
  // The block starts at bit 512 + shift of the residue and word joined, and the shift equals the
  // new fill. R2 shifts by its multiple of 32 bits and R3 by the rest.
  assign shift = fill[8:0] - 9'd1 - {8'd0, slip};
  assign coarse = 544'({r2_residue, r2_data} >> {shift[8:5], 5'd0});

  // R3 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_word <= r2_word;
    r3_op <= r2_op;
    r3_answer <= r2_answer;
    r3_trib <= r2_trib;
    r3_enable <= r2_enable;
    r3_port <= r2_port;
    r3_local <= r2_local;
    r3_reserved <= r2_reserved;
    r3_present <= present;
    r3_fill <= {epoch_next, fill_next};
    r3_control <= r2_control[63:11];
    r3_fine <= shift[4:0];
    r3_window <= coarse;
  end

  // Fine shift
  assign fine_shifted = 513'(r3_window >> r3_fine);

  // R4 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r4_word <= r3_word;
    r4_op <= r3_op;
    r4_answer <= r3_answer;
    r4_trib <= r3_trib;
    r4_enable <= r3_enable;
    r4_port <= r3_port;
    r4_local <= r3_local;
    r4_reserved <= r3_reserved;
    r4_present <= r3_present;
    r4_fill <= r3_fill;
    r4_control <= r3_control;
    r4_block <= fine_shifted;
  end

endmodule
