// ============================================================================
// cag_feature.sv : defect records, accumulator and closing reads
// ============================================================================

module cag_feature
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // labeled beat at the union stage
  input  logic                  beat_valid,
  input  logic [1:0]            beat_defect,
  input  logic [7:0]            beat_mag0,
  input  logic [7:0]            beat_mag1,
  input  logic [8:0]            beat_x,
  input  logic [Y_BITS-1:0]     beat_y,
  input  logic [LABEL_BITS-1:0] beat_root,
  input  logic                  beat_keep,
  input  logic                  beat_evict,
  input  logic                  left_need,
  input  logic [LABEL_BITS-1:0] left_root,
  input  logic                  right_need,
  input  logic [LABEL_BITS-1:0] right_root,

  // closed labels
  input  logic                  close_valid,
  input  logic [LABEL_BITS-1:0] close_label,
  output logic                  close_take,

  // record SRAMs, bits 31:0 in u_feature_a and 63:32 in u_feature_b
  output logic                  port0_enable,
  output logic                  port0_write,
  output logic [LABEL_BITS-1:0] port0_addr,
  output logic [63:0]           port0_wdata,
  input  logic [63:0]           port0_rdata,
  output logic                  port1_enable,
  output logic [LABEL_BITS-1:0] port1_addr,
  input  logic [63:0]           port1_rdata,

  // records to the FIFO
  output logic                  rec_valid,
  output logic [63:0]           rec_data,
  input  logic                  rec_space,
  output logic                  ev_rec_drop
);

  // Field order is the record layout on m_rec_tdata.
  typedef struct packed {
    logic [7:0]  peak;
    logic [11:0] count;
    logic [7:0]  height;
    logic [15:0] y_min;
    logic [9:0]  x_max;
    logic [9:0]  x_min;
  } record_t;

  // peak, count, height, y_min, x_max, x_min
  localparam record_t EMPTY = {8'd0, 12'd0, 8'd0, 16'hFFFF, 10'd0, 10'h3FF};

  // A record without its height, which is formed when the record leaves the
  // accumulator
  typedef struct packed {
    logic [7:0]  peak;
    logic [11:0] count;
    logic [15:0] y_min;
    logic [9:0]  x_max;
    logic [9:0]  x_min;
  } part_t;

  typedef struct packed {
    logic [1:0]            defect;
    logic [7:0]            mag0;
    logic [7:0]            mag1;
    logic [8:0]            x;
    logic [Y_BITS-1:0]     y;
    logic [LABEL_BITS-1:0] root;
    logic                  keep;
    logic                  evict;
    logic                  left_need;
    logic [LABEL_BITS-1:0] left_root;
    logic                  left_read;
    logic                  right_need;
    logic [LABEL_BITS-1:0] right_root;
  } fold_t;

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  // Comparators and adders are written as prefix trees so that their depth
  // grows with the log of the width whatever adder mapping synthesis uses.

  // a < b, unsigned, merging {less, equal} pairs from the top bit down
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    for (int i = 0; i < 16; i++) begin
      less[i]  = ~a[i] & b[i];
      equal[i] = ~(a[i] ^ b[i]);
    end
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        less[i]  = less[i + span] | (equal[i + span] & less[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return less[0];
  endfunction

  // a + b + carry_in, modulo 2^16, with a Kogge-Stone carry tree
  function automatic logic [15:0] add(input logic [15:0] a, input logic [15:0] b,
                                      input logic carry_in);
    logic [15:0] generate_bit;
    logic [15:0] propagate_bit;
    logic [15:0] carry_out;
    logic [15:0] through;
    logic [15:0] sum;
    generate_bit  = a & b;
    propagate_bit = a ^ b;
    carry_out     = generate_bit;
    through       = propagate_bit;
    carry_out[0]  = generate_bit[0] | (propagate_bit[0] & carry_in);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry_out[i] = carry_out[i] | (through[i] & carry_out[i - span]);
        through[i]   = through[i] & through[i - span];
      end
    end
    sum = propagate_bit ^ {carry_out[14:0], carry_in};
    return sum;
  endfunction

  function automatic logic [15:0] min3(input logic [15:0] a, input logic [15:0] b,
                                       input logic [15:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = below(a, b);
    a_below_c = below(a, c);
    b_below_c = below(b, c);
    if (a_below_b && a_below_c) begin
      return a;
    end else if (!a_below_b && b_below_c) begin
      return b;
    end else begin
      return c;
    end
  endfunction

  function automatic logic [15:0] max3(input logic [15:0] a, input logic [15:0] b,
                                       input logic [15:0] c);
    logic b_below_a;
    logic c_below_a;
    logic c_below_b;
    b_below_a = below(b, a);
    c_below_a = below(c, a);
    c_below_b = below(c, b);
    if (b_below_a && c_below_a) begin
      return a;
    end else if (!b_below_a && c_below_b) begin
      return b;
    end else begin
      return c;
    end
  endfunction

  function automatic logic [11:0] saturate_count(input logic [15:0] sum);
    return (sum[15:12] != 4'd0) ? 12'd4095 : sum[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Accumulator state
  // --------------------------------------------------------------------------

  // The accumulator holds the record of the last labeled run's defect. It is
  // written back to the SRAMs only when a run of another defect replaces it.
  part_t                 acc;
  logic [Y_BITS-1:0]     acc_last_y;
  record_t               acc_record;
  logic [LABEL_BITS-1:0] acc_root;
  logic                  acc_valid;
  logic                  evict_now;

  function automatic record_t with_height(input part_t part, input logic [Y_BITS-1:0] last_y);
    record_t     record;
    logic [15:0] rows_above;
    rows_above    = add(last_y, ~part.y_min, 1'b1);
    record.x_min  = part.x_min;
    record.x_max  = part.x_max;
    record.y_min  = part.y_min;
    record.count  = part.count;
    record.peak   = part.peak;
    if (rows_above[15:8] != 8'd0 || rows_above[7:1] == 7'h7F) begin
      record.height = 8'd255;
    end else begin
      record.height = rows_above[7:0] + 8'd1;
    end
    return record;
  endfunction

  assign acc_record = with_height(acc, acc_last_y);

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Port 0 writes evicted records. In the one cycle where a left read meets a
  // right read (the first beat of a row after the last beat of the previous
  // one) it reads instead, and an eviction of that cycle waits in the
  // deferred register until port 0 is free again.
  fold_t                 fold4;
  logic                  valid4;
  logic                  port0_read;
  logic                  deferred_valid;
  logic [LABEL_BITS-1:0] deferred_root;
  record_t               deferred_record;
  logic                  write_deferred;
  logic                  write_enable;
  logic [LABEL_BITS-1:0] write_root;
  record_t               write_record;

  // Port 0 use
  assign port0_read     = left_need & valid4 & fold4.right_need;
  assign write_deferred = deferred_valid & ~port0_read;
  assign write_enable   = write_deferred | (evict_now & ~port0_read);
  assign write_root     = deferred_valid ? deferred_root : acc_root;
  assign write_record   = deferred_valid ? deferred_record : acc_record;

  // Deferred eviction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else if (port0_read) begin
      deferred_valid <= deferred_valid | evict_now;
    end else begin
      deferred_valid <= deferred_valid & evict_now;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_now && (port0_read || deferred_valid)) begin
      deferred_root   <= acc_root;
      deferred_record <= acc_record;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Left records are read at stage 3 and right records at stage 4. Within a
  // row a right run at beat x lies over the left pixels of beat x+1, which
  // then belong to the running defect, so the two reads meet only across a
  // row end. Closing reads take the cycles left over, at most one every two
  // cycles to match the FIFO. A read never names the word written in its
  // cycle; that record is forwarded instead.
  logic                  right_want;
  logic                  left_read;
  logic                  right_read;
  logic                  close_read;
  logic                  close_gap;
  logic                  read_enable;
  logic [LABEL_BITS-1:0] read_addr;
  logic [3:0]            read_kind1;
  logic [2:0]            read_kind2;

  // Port 1 requests
  assign right_want = valid4 & fold4.right_need;

  assign left_read  = left_need & ~port0_read & ~(write_enable & (write_root == left_root));
  assign right_read = right_want & ~(write_enable & (write_root == fold4.right_root));

  assign close_take = close_valid & ~left_need & ~right_want & ~close_gap
                    & ~(write_enable & (write_root == close_label));
  assign close_read = close_take & ~(acc_valid & (acc_root == close_label));

  assign read_enable = left_read | right_read | close_read;

  // Port 1 address
  always_comb begin
    if (right_want) begin
      read_addr = fold4.right_root;
    end else if (left_need) begin
      read_addr = left_root;
    end else begin
      read_addr = close_label;
    end
  end

  // Read kinds, one and two cycles on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_gap  <= 1'b0;
      read_kind1 <= '0;
      read_kind2 <= '0;
    end else begin
      close_gap  <= close_take;
      read_kind1 <= {port0_read, close_read, right_read, left_read};
      read_kind2 <= {read_kind1[3:2], read_kind1[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Record SRAM ports
  // --------------------------------------------------------------------------

  assign port0_enable = write_enable | port0_read;
  assign port0_write  = write_enable;
  assign port0_addr   = port0_read ? left_root : write_root;
  assign port0_wdata  = write_record;
  assign port1_enable = read_enable;
  assign port1_addr   = read_addr;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Both ports are captured straight from the macros; left and closing
  // records move on one cycle later, when the fold or the record path needs
  // them.
  logic    capture_clk;
  logic    port0_clk;
  logic    left_clk;
  logic    close_clk;
  record_t read_record;
  record_t port0_record;
  record_t left_record;
  record_t close_record;

  cag_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (|read_kind1[2:0]),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  cag_clock_gate u_port0_gate (
    .clk     (clk),
    .enable  (read_kind1[3]),
    .scan_en (scan_en),
    .gclk    (port0_clk)
  );

  cag_clock_gate u_left_gate (
    .clk     (clk),
    .enable  (read_kind2[0] | read_kind2[2]),
    .scan_en (scan_en),
    .gclk    (left_clk)
  );

  cag_clock_gate u_close_gate (
    .clk     (clk),
    .enable  (read_kind2[1]),
    .scan_en (scan_en),
    .gclk    (close_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_record <= port1_rdata;
  end

  always_ff @(posedge port0_clk) begin
    port0_record <= port0_rdata;
  end

  always_ff @(posedge left_clk) begin
    left_record <= read_kind2[2] ? port0_record : read_record;
  end

  always_ff @(posedge close_clk) begin
    close_record <= read_record;
  end

  // --------------------------------------------------------------------------
  // Records in flight
  // --------------------------------------------------------------------------

  // A read sees only writes presented before it. Reads start up to three
  // cycles ahead of their use, so the last three writes are kept beside the
  // one presented now. A deferred eviction is always the one presented now,
  // since port 0 reads at most once in two cycles.
  logic [3:1]            victim_valid;
  logic [LABEL_BITS-1:0] victim_root [1:3];
  record_t [3:1]         victim_record;

  // Write history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= '0;
    end else begin
      victim_valid <= {victim_valid[2:1], write_enable};
    end
  end

  always_ff @(posedge clk) begin
    victim_root[1]   <= write_root;
    victim_record[1] <= write_record;
    victim_root[2]   <= victim_root[1];
    victim_record[2] <= victim_record[1];
    victim_root[3]   <= victim_root[2];
    victim_record[3] <= victim_record[2];
  end

  // {hit, record} of the newest copy of a root outside the SRAMs
  function automatic logic [64:0] forward(input logic [LABEL_BITS-1:0] root,
                                          input logic                  writing,
                                          input logic [LABEL_BITS-1:0] writing_root,
                                          input record_t               writing_record,
                                          input logic [3:1]            valid,
                                          input logic [LABEL_BITS-1:0] root1,
                                          input logic [LABEL_BITS-1:0] root2,
                                          input logic [LABEL_BITS-1:0] root3,
                                          input record_t               record1,
                                          input record_t               record2,
                                          input record_t               record3);
    if (writing && writing_root == root) begin
      return {1'b1, writing_record};
    end else if (valid[1] && root1 == root) begin
      return {1'b1, record1};
    end else if (valid[2] && root2 == root) begin
      return {1'b1, record2};
    end else if (valid[3] && root3 == root) begin
      return {1'b1, record3};
    end else begin
      return {1'b0, EMPTY};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Beat pipeline, stages 4 to 7
  // --------------------------------------------------------------------------

  fold_t fold_in;
  fold_t fold5;
  fold_t fold6;
  logic  valid5;
  logic  valid6;
  logic  valid7;
  logic  right_read5;
  logic  right_read6;

  always_comb begin
    fold_in.defect     = beat_defect;
    fold_in.mag0       = beat_mag0;
    fold_in.mag1       = beat_mag1;
    fold_in.x          = beat_x;
    fold_in.y          = beat_y;
    fold_in.root       = beat_root;
    fold_in.keep       = beat_keep;
    fold_in.evict      = beat_evict;
    fold_in.left_need  = left_need;
    fold_in.left_root  = left_root;
    fold_in.left_read  = left_read | port0_read;
    fold_in.right_need = right_need;
    fold_in.right_root = right_root;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
    end else begin
      valid4 <= beat_valid;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    fold4       <= fold_in;
    fold5       <= fold4;
    fold6       <= fold5;
    right_read5 <= right_read;
    right_read6 <= right_read5;
  end

  // --------------------------------------------------------------------------
  // Stage 6: fetched records and pixels
  // --------------------------------------------------------------------------

  logic [64:0] left_forward;
  logic [64:0] right_forward;
  record_t     left_part;
  record_t     right_part;
  part_t       pixels;
  part_t       part6;
  logic [15:0] part_count;

  // Fetched records
  assign left_forward  = forward(fold6.left_root, write_enable, write_root, write_record,
                                 victim_valid, victim_root[1], victim_root[2], victim_root[3],
                                 victim_record[1], victim_record[2], victim_record[3]);
  assign right_forward = forward(fold6.right_root, write_enable, write_root, write_record,
                                 victim_valid, victim_root[1], victim_root[2], victim_root[3],
                                 victim_record[1], victim_record[2], victim_record[3]);

  assign left_part  = !fold6.left_need  ? EMPTY :
                      left_forward[64]  ? record_t'(left_forward[63:0]) : left_record;
  assign right_part = !fold6.right_need ? EMPTY :
                      right_forward[64] ? record_t'(right_forward[63:0]) : read_record;

  // Pixels of the beat
  always_comb begin
    pixels.x_min = {fold6.x, ~fold6.defect[0]};
    pixels.x_max = {fold6.x, fold6.defect[1]};
    pixels.y_min = fold6.y;
    pixels.count = {10'd0, fold6.defect[0] & fold6.defect[1], fold6.defect[0] ^ fold6.defect[1]};
    pixels.peak  = 8'd0;
    if (fold6.defect[0] && fold6.mag0 > pixels.peak) begin
      pixels.peak = fold6.mag0;
    end
    if (fold6.defect[1] && fold6.mag1 > pixels.peak) begin
      pixels.peak = fold6.mag1;
    end
  end

  // Partial record
  assign part_count = add(add(16'(left_part.count), 16'(right_part.count), 1'b0),
                          16'(pixels.count), 1'b0);

  always_comb begin
    part6.x_min = 10'(min3(16'(left_part.x_min), 16'(right_part.x_min), 16'(pixels.x_min)));
    part6.x_max = 10'(max3(16'(left_part.x_max), 16'(right_part.x_max), 16'(pixels.x_max)));
    part6.y_min = min3(left_part.y_min, right_part.y_min, pixels.y_min);
    part6.count = saturate_count(part_count);
    part6.peak  = 8'(max3(16'(left_part.peak), 16'(right_part.peak), 16'(pixels.peak)));
  end

  // --------------------------------------------------------------------------
  // Stage 7: accumulator
  // --------------------------------------------------------------------------

  // Only a two-input merge closes on the accumulator. Every fold is of the
  // current row, so that row becomes the defect's last one.
  part_t                 part7;
  logic [Y_BITS-1:0]     y7;
  logic [LABEL_BITS-1:0] root7;
  logic                  keep7;
  logic                  evict7;
  part_t                 merged;
  logic [15:0]           merged_count;

  always_ff @(posedge clk) begin
    part7  <= part6;
    y7     <= fold6.y;
    root7  <= fold6.root;
    keep7  <= fold6.keep;
    evict7 <= fold6.evict;
  end

  // Merge into the accumulator
  assign merged_count = add(16'(acc.count), 16'(part7.count), 1'b0);

  always_comb begin
    if (keep7) begin
      merged.x_min = below(16'(acc.x_min), 16'(part7.x_min)) ? acc.x_min : part7.x_min;
      merged.x_max = below(16'(part7.x_max), 16'(acc.x_max)) ? acc.x_max : part7.x_max;
      merged.y_min = below(acc.y_min, part7.y_min) ? acc.y_min : part7.y_min;
      merged.count = saturate_count(merged_count);
      merged.peak  = below(16'(part7.peak), 16'(acc.peak)) ? acc.peak : part7.peak;
    end else begin
      merged = part7;
    end
  end

  // Accumulator update
  assign evict_now = valid7 & evict7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_root  <= '0;
    end else if (valid7) begin
      acc_valid <= 1'b1;
      acc_root  <= root7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid7) begin
      acc        <= merged;
      acc_last_y <= y7;
    end
  end

  // --------------------------------------------------------------------------
  // Closing records
  // --------------------------------------------------------------------------

  // The record is chosen four cycles after its read, when every fold of the
  // closing row end has reached the accumulator. The read data waits in
  // close_record, which the next closing read overwrites a cycle later.
  logic                  close_valid1;
  logic                  close_valid2;
  logic                  close_valid3;
  logic                  close_valid4;
  logic                  close_read1;
  logic                  close_read2;
  logic                  close_read3;
  logic                  close_read4;
  logic [LABEL_BITS-1:0] close_label1;
  logic [LABEL_BITS-1:0] close_label2;
  logic [LABEL_BITS-1:0] close_label3;
  logic [LABEL_BITS-1:0] close_label4;
  logic [64:0]           close_forward;
  logic                  close_in_acc;
  record_t               closed;

  // close_gap already holds close_take a cycle late
  assign close_valid1 = close_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid2 <= 1'b0;
      close_valid3 <= 1'b0;
      close_valid4 <= 1'b0;
    end else begin
      close_valid2 <= close_valid1;
      close_valid3 <= close_valid2;
      close_valid4 <= close_valid3;
    end
  end

  // Closing pipeline
  always_ff @(posedge clk) begin
    close_read1  <= close_read;
    close_read2  <= close_read1;
    close_read3  <= close_read2;
    close_read4  <= close_read3;
    close_label1 <= close_label;
    close_label2 <= close_label1;
    close_label3 <= close_label2;
    close_label4 <= close_label3;
  end

  // Record selection
  assign close_forward = forward(close_label4, write_enable, write_root, write_record,
                                 victim_valid, victim_root[1], victim_root[2], victim_root[3],
                                 victim_record[1], victim_record[2], victim_record[3]);
  assign close_in_acc  = acc_valid & (acc_root == close_label4);

  always_comb begin
    if (close_in_acc) begin
      closed = acc_record;
    end else if (close_forward[64]) begin
      closed = record_t'(close_forward[63:0]);
    end else begin
      closed = close_record;
    end
  end

  // Record or drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      ev_rec_drop <= 1'b0;
    end else begin
      rec_valid   <= close_valid4 & rec_space;
      ev_rec_drop <= close_valid4 & ~rec_space;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= closed;
  end

`ifndef SYNTHESIS
  left_right_only_at_row_end: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !port0_read || fold4.x == 9'd511);
  deferred_one_cycle: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(port0_read && deferred_valid));
  feature_ports_apart: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(read_enable && write_enable && read_addr == write_root));
  left_record_found: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(valid6 && fold6.left_need && !fold6.left_read) || left_forward[64]);
  right_record_found: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(valid6 && fold6.right_need && !right_read6) || right_forward[64]);
  closed_record_found: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(close_valid4 && !close_read4) || close_in_acc || close_forward[64]);
`endif

endmodule
