// ============================================================================
// cag_labeler.sv : streaming connected-component labeling
// ============================================================================

module cag_labeler
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // defect stream from the gate
  input  logic                  lb_valid,
  input  logic [1:0]            lb_defect,
  input  logic [7:0]            lb_mag0,
  input  logic [7:0]            lb_mag1,
  input  logic [8:0]            lb_x,
  input  logic [Y_BITS-1:0]     lb_y,
  input  logic                  lb_row_first,
  input  logic                  lb_row_last,
  input  logic                  lb_swath_first,
  input  logic                  lb_swath_last,
  input  logic                  lb_swath_cut,

  // closed records to the FIFO
  output logic                  rec_valid,
  output logic [63:0]           rec_data,
  input  logic                  rec_space,

  // events
  output logic                  ev_rec_drop,
  output logic [1:0]            ev_label_ovf
);

  typedef struct packed {
    logic [1:0]        defect;
    logic [7:0]        mag0;
    logic [7:0]        mag1;
    logic [8:0]        x;
    logic [Y_BITS-1:0] y;
    logic              row_first;
    logic              row_last;
    logic              swath_first;
    logic              swath_last;
  } beat_t;

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------

  // Stage 0 is the gate's output register, stage 3 holds the union.
  beat_t in_beat;
  beat_t beat1;
  beat_t beat2;
  beat_t beat3;
  logic  valid1;
  logic  valid2;
  logic  valid3;
  logic  cut1;
  logic  cut2;
  logic  cut3;

  always_comb begin
    in_beat.defect      = lb_defect;
    in_beat.mag0        = lb_mag0;
    in_beat.mag1        = lb_mag1;
    in_beat.x           = lb_x;
    in_beat.y           = lb_y;
    in_beat.row_first   = lb_row_first;
    in_beat.row_last    = lb_row_last;
    in_beat.swath_first = lb_swath_first;
    in_beat.swath_last  = lb_swath_last;
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      cut1   <= 1'b0;
      cut2   <= 1'b0;
      cut3   <= 1'b0;
    end else begin
      valid1 <= lb_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      cut1   <= lb_swath_cut;
      cut2   <= cut1;
      cut3   <= cut2;
    end
  end

  // Stage data
  always_ff @(posedge clk) begin
    beat1 <= in_beat;
    beat2 <= beat1;
    beat3 <= beat2;
  end

  // --------------------------------------------------------------------------
  // Label row
  // --------------------------------------------------------------------------

  // Each odd beat reads the word after the one it ends in; beat 511 wraps to
  // word 0, which the next row's beat 0 needs.
  logic                  row_read;
  logic [7:0]            row_read_addr;
  logic [31:0]           row_read_data;
  logic                  row_write;
  logic [7:0]            row_write_addr;
  logic [31:0]           row_write_data;

  assign row_read      = lb_valid & lb_x[0];
  assign row_read_addr = lb_x[8:1] + 8'd1;

  cag_sram_256x32 u_label_row (
    .test_mode (test_mode),
    .clk0      (clk),
    .en0       (row_write),
    .we0       (row_write),
    .wmask0    (4'hF),
    .addr0     (row_write_addr),
    .wdata0    (row_write_data),
    .rdata0    (),
    .clk1      (clk),
    .en1       (row_read),
    .addr1     (row_read_addr),
    .rdata1    (row_read_data)
  );

  // Next word captured straight from the macro; bytes 1 to 3 of the current
  // word kept beside it
  logic        next_word_clk;
  logic        this_word_clk;
  logic [31:0] next_word;
  logic [31:8] this_word;

  cag_clock_gate u_next_word_gate (
    .clk     (clk),
    .enable  (valid1 & beat1.x[0]),
    .scan_en (scan_en),
    .gclk    (next_word_clk)
  );

  cag_clock_gate u_this_word_gate (
    .clk     (clk),
    .enable  (valid2 & ~beat2.x[0]),
    .scan_en (scan_en),
    .gclk    (this_word_clk)
  );

  always_ff @(posedge next_word_clk) begin
    next_word <= row_read_data;
  end

  always_ff @(posedge this_word_clk) begin
    this_word <= next_word[31:8];
  end

  // --------------------------------------------------------------------------
  // Stage 2: neighbours above and table lookups
  // --------------------------------------------------------------------------

  // above[0..3] are pixels 2x-1 .. 2x+2 of the row above.
  logic                  first_row_q;
  logic                  above_empty;
  logic [LABEL_BITS-1:0] above [4];
  logic [3:0]            needed;
  logic [3:0]            touched;
  logic                  touch_left;
  logic                  touch_right;
  logic                  gap;
  logic                  right_run;
  logic [LABEL_BITS-1:0] first_label;
  logic [LABEL_BITS-1:0] last_label;
  logic                  left3;
  logic                  right3;

  // First row of a swath

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row_q <= 1'b1;
    end else if (valid2 && beat2.row_first) begin
      first_row_q <= beat2.swath_first;
    end
  end

  assign above_empty = beat2.row_first ? beat2.swath_first : first_row_q;

  // Labels above, from the current and next words
  always_comb begin
    if (above_empty) begin
      above[0] = '0;
      above[1] = '0;
      above[2] = '0;
      above[3] = '0;
    end else if (!beat2.x[0]) begin
      above[0] = beat2.row_first ? '0 : this_word[31:24];
      above[1] = next_word[7:0];
      above[2] = next_word[15:8];
      above[3] = next_word[23:16];
    end else begin
      above[0] = this_word[15:8];
      above[1] = this_word[23:16];
      above[2] = this_word[31:24];
      above[3] = beat2.row_last ? '0 : next_word[7:0];
    end
  end

  // Neighbours of the defect pixels
  assign needed[0] = beat2.defect[0];
  assign needed[1] = |beat2.defect;
  assign needed[2] = |beat2.defect;
  assign needed[3] = beat2.defect[1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      touched[i] = needed[i] & (above[i] != '0);
    end
  end

  // The left run starts in pixels 2x-1 or 2x. A right run in pixels 2x+1 or
  // 2x+2 is a second run only if an empty pixel separates it from the left.
  assign touch_left  = touched[0] | touched[1];
  assign touch_right = touched[2] | touched[3];

  always_comb begin
    if (touched[0] && touched[3]) begin
      gap = (above[1] == '0) | (above[2] == '0);
    end else if (touched[0] && touched[2]) begin
      gap = (above[1] == '0);
    end else if (touched[1] && touched[3]) begin
      gap = (above[2] == '0);
    end else begin
      gap = 1'b0;
    end
  end

  assign right_run = touch_right & (~touch_left | gap);

  // Leftmost and rightmost touched labels
  always_comb begin
    first_label = '0;
    for (int i = 3; i >= 0; i--) begin
      if (touched[i]) begin
        first_label = above[i];
      end
    end
  end

  always_comb begin
    last_label = '0;
    for (int i = 0; i < 4; i++) begin
      if (touched[i]) begin
        last_label = above[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    left3  <= touch_left;
    right3 <= right_run;
  end

  // --------------------------------------------------------------------------
  // Stage 3: union
  // --------------------------------------------------------------------------

  logic [LABEL_BITS-1:0] root_first;
  logic [LABEL_BITS-1:0] root_last;
  logic                  free_valid;
  logic [LABEL_BITS-1:0] free_label;
  logic                  close_valid;
  logic [LABEL_BITS-1:0] close_label;
  logic                  close_take;

  // run_root names the defect of the last labeled beat, whose record the
  // feature accumulator holds.
  logic [LABEL_BITS-1:0] run_root;
  logic                  prev_labeled;

  logic                  has_defect;
  logic                  continues;
  logic                  touches;
  logic                  left_named;
  logic                  right_named;
  logic [LABEL_BITS-1:0] left_root;
  logic [LABEL_BITS-1:0] right_root;
  logic                  left_smaller;
  logic                  merge;
  logic [LABEL_BITS-1:0] winner;
  logic [LABEL_BITS-1:0] loser;
  logic [LABEL_BITS-1:0] label;
  logic                  labeled;
  logic                  allocate;
  logic                  overflow;
  logic                  keeps_run;
  logic                  evict;
  logic                  left_need;
  logic                  right_need;

  // Beat class
  assign has_defect  = valid3 & (|beat3.defect);
  assign continues   = has_defect & beat3.defect[0] & ~beat3.row_first & prev_labeled;
  assign touches     = continues | left3 | right3;

  // At most two defects meet in one beat: the left one (the running defect,
  // or the run above on the left) and a separate run above on the right.
  assign left_named  = continues | left3;
  assign right_named = right3;
  assign left_root   = continues ? run_root : root_first;
  assign right_root  = root_last;

  // Compare and select. The comparison is a tree of {less, equal} pairs, so
  // its depth in the union loop does not depend on the adder mapping.
  function automatic logic below(input logic [LABEL_BITS-1:0] a, input logic [LABEL_BITS-1:0] b);
    logic [LABEL_BITS-1:0] less;
    logic [LABEL_BITS-1:0] equal;
    for (int i = 0; i < LABEL_BITS; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int span = 1; span < LABEL_BITS; span = span * 2) begin
      for (int i = 0; i + span < LABEL_BITS; i = i + 2 * span) begin
        less[i]  = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

  assign left_smaller = below(left_root, right_root);
  assign merge        = has_defect & left_named & right_named & (left_root != right_root);
  assign winner       = left_smaller ? left_root : right_root;
  assign loser        = left_smaller ? right_root : left_root;

  // Label of the beat
  always_comb begin
    if (left_named && right_named) begin
      label = winner;
    end else if (left_named) begin
      label = left_root;
    end else if (right_named) begin
      label = right_root;
    end else begin
      label = free_label;
    end
  end

  assign labeled  = has_defect & (touches | free_valid);
  assign allocate = has_defect & ~touches & free_valid;
  assign overflow = has_defect & ~touches & ~free_valid;

  // Accumulator bookkeeping: which records the feature unit must fetch
  assign keeps_run  = continues
                    | (left3 & (root_first == run_root))
                    | (right3 & (root_last == run_root));
  assign evict      = labeled & ~keeps_run & (run_root != '0);
  assign left_need  = has_defect & left3 & ~continues & (root_first != run_root);
  assign right_need = has_defect & right3 & (root_last != run_root)
                    & ~(left3 & ~continues & (root_last == root_first));

  // Running defect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_root     <= '0;
      prev_labeled <= 1'b0;
    end else begin
      if (labeled) begin
        run_root <= label;
      end
      if (valid3) begin
        prev_labeled <= beat3.defect[1] & labeled;
      end
    end
  end

  cag_union_table u_union_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .look_first   (first_label),
    .look_last    (last_label),
    .root_first   (root_first),
    .root_last    (root_last),
    .union_valid  (merge),
    .union_winner (winner),
    .union_loser  (loser),
    .alloc_valid  (allocate),
    .free_valid   (free_valid),
    .free_label   (free_label),
    .mark_valid   (labeled),
    .mark_label   (label),
    .row_end      (valid3 & beat3.row_last),
    .swath_end    (valid3 & beat3.row_last & beat3.swath_last),
    .swath_cut    (cut3),
    .close_valid  (close_valid),
    .close_label  (close_label),
    .close_take   (close_take)
  );

  // --------------------------------------------------------------------------
  // Stage 4: label write-back and overflow count
  // --------------------------------------------------------------------------

  logic                       valid4;
  logic [8:0]                 x4;
  logic [1:0][LABEL_BITS-1:0] label4;
  logic [1:0][LABEL_BITS-1:0] held_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4       <= 1'b0;
      ev_label_ovf <= 2'd0;
    end else begin
      valid4       <= valid3;
      ev_label_ovf <= overflow ? ({1'b0, beat3.defect[0]} + {1'b0, beat3.defect[1]}) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    x4        <= beat3.x;
    label4[0] <= (beat3.defect[0] & labeled) ? label : '0;
    label4[1] <= (beat3.defect[1] & labeled) ? label : '0;
  end

  // Even beat held, word written with the odd beat
  always_ff @(posedge clk) begin
    if (valid4 && !x4[0]) begin
      held_label <= label4;
    end
  end

  assign row_write      = valid4 & x4[0];
  assign row_write_addr = x4[8:1];
  assign row_write_data = {label4[1], label4[0], held_label[1], held_label[0]};

  // --------------------------------------------------------------------------
  // Feature accumulator and record SRAMs
  // --------------------------------------------------------------------------

  logic                  record_en0;
  logic                  record_we0;
  logic [LABEL_BITS-1:0] record_addr0;
  logic [63:0]           record_wdata0;
  logic [63:0]           record_rdata0;
  logic                  record_en1;
  logic [LABEL_BITS-1:0] record_addr1;
  logic [63:0]           record_rdata1;

  cag_feature u_feature (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .beat_valid   (labeled),
    .beat_defect  (beat3.defect),
    .beat_mag0    (beat3.mag0),
    .beat_mag1    (beat3.mag1),
    .beat_x       (beat3.x),
    .beat_y       (beat3.y),
    .beat_root    (label),
    .beat_keep    (keeps_run),
    .beat_evict   (evict),
    .left_need    (left_need),
    .left_root    (root_first),
    .right_need   (right_need),
    .right_root   (root_last),
    .close_valid  (close_valid),
    .close_label  (close_label),
    .close_take   (close_take),
    .port0_enable (record_en0),
    .port0_write  (record_we0),
    .port0_addr   (record_addr0),
    .port0_wdata  (record_wdata0),
    .port0_rdata  (record_rdata0),
    .port1_enable (record_en1),
    .port1_addr   (record_addr1),
    .port1_rdata  (record_rdata1),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_space    (rec_space),
    .ev_rec_drop  (ev_rec_drop)
  );

  // Bits 31:0 of a record
  cag_sram_256x32 u_feature_a (
    .test_mode (test_mode),
    .clk0      (clk),
    .en0       (record_en0),
    .we0       (record_we0),
    .wmask0    (4'hF),
    .addr0     (record_addr0),
    .wdata0    (record_wdata0[31:0]),
    .rdata0    (record_rdata0[31:0]),
    .clk1      (clk),
    .en1       (record_en1),
    .addr1     (record_addr1),
    .rdata1    (record_rdata1[31:0])
  );

  // Bits 63:32 of a record
  cag_sram_256x32 u_feature_b (
    .test_mode (test_mode),
    .clk0      (clk),
    .en0       (record_en0),
    .we0       (record_we0),
    .wmask0    (4'hF),
    .addr0     (record_addr0),
    .wdata0    (record_wdata0[63:32]),
    .rdata0    (record_rdata0[63:32]),
    .clk1      (clk),
    .en1       (record_en1),
    .addr1     (record_addr1),
    .rdata1    (record_rdata1[63:32])
  );

`ifndef SYNTHESIS
  // A running beat sees only the running defect above-left, so no beat joins
  // three defects.
  one_union_per_beat: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(continues && left3) || root_first == run_root);
  label_row_ports_apart: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(row_read && row_write && row_read_addr == row_write_addr));
`endif

endmodule
