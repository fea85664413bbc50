// ============================================================================
// cag_union_table.sv : label roots, label life and free labels
// ============================================================================

module cag_union_table
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // lookups of the row above, one cycle ahead of the union
  input  logic [LABEL_BITS-1:0] look_first,
  input  logic [LABEL_BITS-1:0] look_last,
  output logic [LABEL_BITS-1:0] root_first,
  output logic [LABEL_BITS-1:0] root_last,

  // union and allocation of the current beat
  input  logic                  union_valid,
  input  logic [LABEL_BITS-1:0] union_winner,
  input  logic [LABEL_BITS-1:0] union_loser,
  input  logic                  alloc_valid,
  output logic                  free_valid,
  output logic [LABEL_BITS-1:0] free_label,

  // label life
  input  logic                  mark_valid,
  input  logic [LABEL_BITS-1:0] mark_label,
  input  logic                  row_end,
  input  logic                  swath_end,
  input  logic                  swath_cut,

  // closed labels waiting for their records
  output logic                  close_valid,
  output logic [LABEL_BITS-1:0] close_label,
  input  logic                  close_take
);

  localparam int INDEX_BITS = $clog2(LABEL_DEPTH);
  localparam int SPAN       = 1 << INDEX_BITS;

  typedef logic [LABEL_DEPTH-1:0] label_set_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Lowest set bit as {found, index}, built as a tree of 2:1 selections.
  function automatic logic [INDEX_BITS:0] first_set(input label_set_t bits);
    logic [SPAN-1:0]                 found;
    logic [SPAN-1:0][INDEX_BITS-1:0] index;
    for (int i = 0; i < SPAN; i++) begin
      found[i] = (i < LABEL_DEPTH) ? bits[i] : 1'b0;
      index[i] = INDEX_BITS'(i);
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : index[2 * node + 1];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic label_set_t one_hot(input logic valid, input logic [LABEL_BITS-1:0] label);
    label_set_t bits;
    bits = '0;
    if (valid && 32'(label) < LABEL_DEPTH) begin
      bits[label[INDEX_BITS-1:0]] = 1'b1;
    end
    bits[0] = 1'b0;
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Root table
  // --------------------------------------------------------------------------

  // Entry 0 is background and is not stored.
  logic [LABEL_BITS-1:0] entry [1:LABEL_DEPTH-1];

  // Flat view for the two read ports, with background at index 0.
  logic [SPAN-1:0][LABEL_BITS-1:0] roots;

  always_comb begin
    roots = '0;
    for (int i = 1; i < LABEL_DEPTH; i++) begin
      roots[i] = entry[i];
    end
  end

  // One union per clock: every entry that names the loser takes the winner.
  // A new label points at itself.
  always_ff @(posedge clk) begin
    for (int i = 1; i < LABEL_DEPTH; i++) begin
      if (union_valid && entry[i] == union_loser) begin
        entry[i] <= union_winner;
      end else if (alloc_valid && free_label == LABEL_BITS'(i)) begin
        entry[i] <= LABEL_BITS'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup registers
  // --------------------------------------------------------------------------

  // The lookups read the table before the union of this cycle is written,
  // so the registers take that union as the entries do. The roots are then
  // current at the next edge and the union loop starts at a register.
  logic [LABEL_BITS-1:0] look_first_root;
  logic [LABEL_BITS-1:0] look_last_root;

  assign look_first_root = roots[look_first[INDEX_BITS-1:0]];
  assign look_last_root  = roots[look_last[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    root_first <= (union_valid && look_first_root == union_loser) ? union_winner : look_first_root;
    root_last  <= (union_valid && look_last_root == union_loser)  ? union_winner : look_last_root;
  end

  // --------------------------------------------------------------------------
  // Label life
  // --------------------------------------------------------------------------

  // Label 0 is never allocated, so its bit of every set is held at 0 here
  // rather than left for synthesis to find.
  localparam label_set_t LABELS = ~label_set_t'(1);

  // open: root of a live defect; lost: lost a merge in this row; retire: freed
  // at the next row end; seen: has a pixel in this row.
  label_set_t open;
  label_set_t lost;
  label_set_t retire;
  label_set_t seen;
  label_set_t pending;

  label_set_t alloc_set;
  label_set_t loser_set;
  label_set_t mark_set;
  label_set_t take_set;
  label_set_t open_next;
  label_set_t lost_next;
  label_set_t seen_next;
  label_set_t closing;
  label_set_t free_now;
  label_set_t free_next;

  assign alloc_set = one_hot(alloc_valid, free_label);
  assign loser_set = one_hot(union_valid, union_loser);
  assign mark_set  = one_hot(mark_valid, mark_label);
  assign take_set  = one_hot(close_take, close_label);

  assign open_next = (open | alloc_set) & ~loser_set;
  assign lost_next = lost | loser_set;
  assign seen_next = seen | mark_set;
  assign closing   = (swath_end || swath_cut) ? open_next : (open_next & ~seen_next);

  assign free_now  = ~(open | lost | retire) & ~label_set_t'(1);

  // Labels leave the free set only by allocation and join it only at a row
  // end, so the next free set does not wait for the union.
  assign free_next = (free_now & ~alloc_set) | (row_end ? retire : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open    <= '0;
      lost    <= '0;
      retire  <= '0;
      seen    <= '0;
      pending <= '0;
    end else if (row_end) begin
      open    <= open_next & ~closing & LABELS;
      lost    <= '0;
      retire  <= (lost_next | closing) & LABELS;
      seen    <= '0;
      pending <= ((pending & ~take_set) | closing) & LABELS;
    end else if (swath_cut) begin
      open    <= open_next & ~closing & LABELS;
      lost    <= lost_next & LABELS;
      retire  <= (retire | closing) & LABELS;
      seen    <= seen_next & LABELS;
      pending <= ((pending & ~take_set) | closing) & LABELS;
    end else begin
      open    <= open_next & LABELS;
      lost    <= lost_next & LABELS;
      seen    <= seen_next & LABELS;
      pending <= pending & ~take_set & LABELS;
    end
  end

  // --------------------------------------------------------------------------
  // Free label, found one cycle ahead
  // --------------------------------------------------------------------------

  logic [INDEX_BITS:0] free_found;

  assign free_found = first_set(free_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= free_found[INDEX_BITS];
      free_label <= LABEL_BITS'(free_found[INDEX_BITS-1:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Closed labels
  // --------------------------------------------------------------------------

  logic [INDEX_BITS:0] close_found;

  assign close_found = first_set(pending);
  assign close_valid = close_found[INDEX_BITS];
  assign close_label = LABEL_BITS'(close_found[INDEX_BITS-1:0]);

`ifndef SYNTHESIS
  union_alloc_exclusive: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(union_valid && alloc_valid));
  union_of_roots: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !union_valid || (open[union_loser[INDEX_BITS-1:0]] && union_winner < union_loser));
  alloc_from_free: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !alloc_valid || free_valid);
  records_sent_by_row_end: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !row_end || (pending & ~take_set) == '0);
  cut_between_rows: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(swath_cut && (row_end || mark_valid || alloc_valid || union_valid)));
`endif

endmodule
