// ============================================================================
// cag_raster.sv : rectangle checks and mask ring writer
// ============================================================================

module cag_raster
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // rectangle stream
  input  logic                  s_rect_tvalid,
  output logic                  s_rect_tready,
  input  logic [63:0]           s_rect_tdata,
  input  logic                  s_rect_tlast,

  // committed configuration
  input  logic                  cfg_enable,
  input  logic                  cfg_start,
  input  logic [Y_BITS-1:0]     cfg_swath_rows,

  // mask read-write port
  output logic                  mask_en,
  output logic                  mask_we,
  output logic [MASK_ADDR-1:0]  mask_addr,
  output logic [31:0]           mask_wdata,
  input  logic [31:0]           mask_rdata,

  // ring pointers and peer state
  output logic [PTR_BITS-1:0]   complete_gray,
  input  logic [PTR_BITS-1:0]   release_gray,
  input  logic                  peer_alive,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  peer_run,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  peer_fault,
  output logic                  own_alive,
  output logic                  own_run,
  output logic                  own_fault,

  // events
  output logic                  ev_rect_err,
  output logic                  ev_ring_stop
);

  localparam int ROW_BITS = Y_BITS;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // True when a - b, taken modulo 2^16, is in 1 to 32767
  function automatic logic is_ahead(input logic [ROW_BITS-1:0] a, input logic [ROW_BITS-1:0] b);
    logic [ROW_BITS-1:0] difference;
    difference = a - b;
    return !difference[ROW_BITS-1] && (difference != '0);
  endfunction

  // ==========================================================================
  // Alive flag
  // ==========================================================================

  logic [1:0] alive_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_count <= '0;
      own_alive   <= 1'b0;
    end else if (!own_alive) begin
      alive_count <= alive_count + 2'd1;
      own_alive   <= (alive_count == 2'd3);
    end
  end

  // ==========================================================================
  // Released count
  // ==========================================================================

  logic                running;
  logic                clearing;
  logic [PTR_BITS-1:0] release_sample;
  logic [PTR_BITS-1:0] release_prev;
  logic [PTR_BITS-1:0] release_step;
  logic                release_jump;
  logic [ROW_BITS-1:0] released;

  assign release_step = release_sample - release_prev;
  assign release_jump = (release_step > 6'd2);

  // A count that jumps is not added, and the stop follows a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sample <= '0;
      release_prev   <= '0;
      released       <= '0;
    end else begin
      release_sample <= gray_to_binary(release_gray);
      release_prev   <= release_sample;
      if (!running) begin
        released <= '0;
      end else if (!release_jump) begin
        released <= released + ROW_BITS'(release_step);
      end
    end
  end

  // ==========================================================================
  // Start and stop
  // ==========================================================================

  logic [MASK_ADDR-1:0] wipe_addr;
  logic                 wipe_done;
  logic                 start_now;
  logic                 peer_lost;
  logic                 peer_was_alive;
  logic                 peer_gone;
  logic                 fault_now;
  logic                 stop_now;
  logic                 running_next;
  logic                 clearing_next;

  // The peer conditions are registered, so a stop comes one cycle late. A
  // fall of the peer's alive level also ends a clear, while a level that was
  // low at the start may rise, as after power-up. No start is taken while the
  // peer holds a fault, which only a commit with ENABLE clear ends.
  assign start_now = cfg_start && !running && !clearing && !peer_fault;
  assign own_run   = running;
  assign wipe_done = clearing && (wipe_addr == '1);
  assign peer_gone = peer_was_alive && !peer_alive;
  assign fault_now = (running && peer_lost) || (clearing && peer_gone);
  assign stop_now  = running && (fault_now || !cfg_enable);

  always_comb begin
    running_next  = running;
    clearing_next = clearing;
    if (start_now) begin
      clearing_next = 1'b1;
    end else if (clearing && (!cfg_enable || fault_now)) begin
      clearing_next = 1'b0;
    end else if (wipe_done) begin
      clearing_next = 1'b0;
      running_next  = 1'b1;
    end else if (stop_now) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      clearing       <= 1'b0;
      own_fault      <= 1'b0;
      wipe_addr      <= '0;
      peer_lost      <= 1'b0;
      peer_was_alive <= 1'b0;
      ev_ring_stop   <= 1'b0;
    end else begin
      peer_lost      <= running && (!peer_alive || peer_fault || release_jump);
      peer_was_alive <= peer_alive;
      running        <= running_next;
      clearing       <= clearing_next;
      ev_ring_stop   <= fault_now;
      if (fault_now) begin
        own_fault <= 1'b1;
      end else if (start_now || !cfg_enable) begin
        own_fault <= 1'b0;
      end
      if (start_now) begin
        wipe_addr <= '0;
      end else if (clearing) begin
        wipe_addr <= wipe_addr + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic                take_beat;
  logic                hold_valid;
  logic                hold_ready;
  logic                hold_last;
  logic [7:0]          hold_reserved;
  logic [3:0]          hold_code;
  logic [X_BITS-1:0]   hold_x_min;
  logic [X_BITS-1:0]   hold_x_max;
  logic [Y_BITS-1:0]   hold_y_min;
  logic [Y_BITS-1:0]   hold_y_max;

  assign take_beat = s_rect_tvalid && s_rect_tready;

  // A plain enable, not a clock gate: the enable comes straight from the
  // port, and a gate opened from a port fires late in some simulators.
  always_ff @(posedge clk) begin
    if (take_beat) begin
      hold_x_min    <= s_rect_tdata[9:0];
      hold_x_max    <= s_rect_tdata[19:10];
      hold_y_min    <= s_rect_tdata[35:20];
      hold_y_max    <= s_rect_tdata[51:36];
      hold_code     <= s_rect_tdata[55:52];
      hold_reserved <= s_rect_tdata[63:56];
      hold_last     <= s_rect_tlast;
    end
  end

  // ==========================================================================
  // Rectangle checks
  // ==========================================================================

  logic [ROW_BITS-1:0] swath_base;
  logic [ROW_BITS-1:0] swath_next_base;
  logic [Y_BITS-1:0]   previous_y_min;
  logic [ROW_BITS-1:0] floor_row;
  logic [ROW_BITS-1:0] cleared;
  logic [ROW_BITS-1:0] complete;
  logic [Y_BITS-1:0]   hold_span;
  logic [ROW_BITS-1:0] hold_first_row;
  logic [ROW_BITS-1:0] hold_last_row;
  logic [ROW_BITS-1:0] hold_reach;
  logic                hold_bad;
  logic                hold_good;
  logic                hold_fits;
  logic                walk_free;
  logic                accept_walk;
  logic                accept_empty;
  logic                reject;
  logic                hold_leave;
  logic                hold_valid_next;

  assign hold_span       = hold_y_max - hold_y_min;
  assign hold_reach      = hold_last_row - cleared;
  assign swath_next_base = swath_base + ROW_BITS'(cfg_swath_rows[Y_BITS-1:1]);

  // Ring rows and checks of the held beat, ready one cycle after it is
  // taken. The swath base and the previous y_min move only when a beat
  // leaves, so they are steady while one is held.
  always_ff @(posedge clk) begin
    hold_first_row <= swath_base + ROW_BITS'(hold_y_min[Y_BITS-1:1]);
    hold_last_row  <= swath_base + ROW_BITS'(hold_y_max[Y_BITS-1:1]);
    hold_bad       <= (hold_reserved != '0)
                   || (hold_x_min > hold_x_max)
                   || (hold_y_min > hold_y_max)
                   || (hold_span >= Y_BITS'(32))
                   || (hold_y_max >= cfg_swath_rows)
                   || (hold_y_min < previous_y_min);
  end

  assign hold_good = hold_ready && !hold_bad;
  assign hold_fits = (hold_reach < ROW_BITS'(RING_ROWS));

  // A code 0 rectangle changes no cell, so it is taken without a walk.
  assign accept_walk  = running && hold_good && (hold_code != '0) && hold_fits && walk_free;
  assign accept_empty = running && hold_good && (hold_code == '0);
  assign reject       = running && hold_ready && hold_bad;
  assign hold_leave   = accept_walk || accept_empty || reject;

  assign hold_valid_next = running_next && (take_beat || (hold_valid && !hold_leave));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= 1'b0;
      hold_ready    <= 1'b0;
      s_rect_tready <= 1'b0;
      ev_rect_err   <= 1'b0;
    end else begin
      hold_valid    <= hold_valid_next;
      hold_ready    <= hold_valid_next && !take_beat;
      s_rect_tready <= running_next ? !hold_valid_next : !clearing_next;
      ev_rect_err   <= reject;
    end
  end

  // ==========================================================================
  // Swath tracking
  // ==========================================================================

  // floor_row is the complete target when nothing is pending: the first row
  // of the last accepted rectangle, or the next swath once tlast is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_base     <= '0;
      previous_y_min <= '0;
      floor_row      <= '0;
    end else if (wipe_done) begin
      swath_base     <= '0;
      previous_y_min <= '0;
      floor_row      <= '0;
    end else if (hold_leave && hold_last) begin
      swath_base     <= swath_next_base;
      previous_y_min <= '0;
      floor_row      <= swath_next_base;
    end else if (accept_walk || accept_empty) begin
      previous_y_min <= hold_y_min;
      floor_row      <= hold_first_row;
    end
  end

  // ==========================================================================
  // Rectangle walker
  // ==========================================================================

  // Columns are walked outermost, so successive updates go to successive
  // cell rows and therefore to different macros.
  logic                 walk_valid;
  logic [4:0]           walk_first_row;
  logic [4:0]           walk_row;
  logic [4:0]           walk_row_count;
  logic [4:0]           walk_row_index;
  logic [5:0]           walk_column;
  logic [5:0]           walk_last_column;
  logic                 walk_first_column;
  logic [2:0]           walk_first_nibble;
  logic [2:0]           walk_last_nibble;
  logic [3:0]           walk_code;
  logic                 walk_column_end;
  logic                 walk_end;
  logic                 read_issue;
  logic [MASK_ADDR-1:0] walk_addr;
  logic [7:0]           walk_low_mask;
  logic [7:0]           walk_high_mask;

  assign walk_column_end = (walk_row_index == walk_row_count);
  assign walk_end        = walk_column_end && (walk_column == walk_last_column);
  assign walk_free       = !walk_valid || (read_issue && walk_end);
  assign walk_addr       = {walk_row[1:0], walk_row[4:2], walk_column};
  assign walk_low_mask   = walk_first_column ? (8'hff << walk_first_nibble) : 8'hff;
  assign walk_high_mask  = (walk_column == walk_last_column) ? (8'hff >> (3'd7 - walk_last_nibble)) : 8'hff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (!running_next) begin
      walk_valid <= 1'b0;
    end else if (accept_walk) begin
      walk_valid <= 1'b1;
    end else if (read_issue && walk_end) begin
      walk_valid <= 1'b0;
    end
  end

  // Fields fixed for the whole rectangle
  logic walk_clk;

  cag_clock_gate u_walk_gate (
    .clk     (clk),
    .enable  (accept_walk),
    .scan_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_first_row    <= hold_first_row[4:0];
    walk_row_count    <= 5'(hold_last_row - hold_first_row);
    walk_last_column  <= hold_x_max[9:4];
    walk_first_nibble <= hold_x_min[3:1];
    walk_last_nibble  <= hold_x_max[3:1];
    walk_code         <= hold_code;
  end

  // Position within the rectangle
  always_ff @(posedge clk) begin
    if (accept_walk) begin
      walk_row          <= hold_first_row[4:0];
      walk_row_index    <= '0;
      walk_column       <= hold_x_min[9:4];
      walk_first_column <= 1'b1;
    end else if (read_issue) begin
      if (walk_column_end) begin
        walk_row          <= walk_first_row;
        walk_row_index    <= '0;
        walk_column       <= walk_column + 6'd1;
        walk_first_column <= 1'b0;
      end else begin
        walk_row       <= walk_row + 5'd1;
        walk_row_index <= walk_row_index + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  // A read presented in cycle n returns data in cycle n+2 and is written back
  // in cycle n+3. Reads are at least two cycles apart, so only the update
  // just before can still be in flight, and its word is forwarded from the
  // write data register when both address the same word.
  logic                 read_valid;
  logic [7:0]           read_mask;
  logic [3:0]           read_code;
  logic [4:0]           read_tag;
  logic                 read_forward;
  logic                 wait_valid;
  logic [MASK_ADDR-1:0] wait_addr;
  logic [7:0]           wait_mask;
  logic [3:0]           wait_code;
  logic [4:0]           wait_tag;
  logic                 wait_forward;
  logic                 merge_valid;
  logic [MASK_ADDR-1:0] merge_addr;
  logic [7:0]           merge_mask;
  logic [3:0]           merge_code;
  logic [4:0]           merge_tag;
  logic                 merge_forward;
  logic                 write_valid;
  logic [4:0]           write_tag;
  logic [31:0]          merge_old;
  logic [31:0]          merge_word;
  logic                 pipe_empty;

  assign pipe_empty = !read_valid && !wait_valid && !merge_valid;

  always_comb begin
    merge_old = merge_forward ? mask_wdata : mask_rdata;
    for (int n = 0; n < 8; n++) begin
      if (merge_mask[n] && (merge_code > merge_old[4*n +: 4])) begin
        merge_word[4*n +: 4] = merge_code;
      end else begin
        merge_word[4*n +: 4] = merge_old[4*n +: 4];
      end
    end
  end

  // ==========================================================================
  // Cell row clearing
  // ==========================================================================

  logic       row_clear_ready;
  logic       row_clear_due;
  logic       row_clear_busy;
  logic       row_clear_write;
  logic       row_clear_last;
  logic [5:0] row_clear_word;

  // The due flag is registered. Released and complete counts only grow, so
  // a flag a cycle old is still true, except in the cycle the cleared count
  // itself moves, which is left out.
  assign row_clear_due   = running && row_clear_ready;
  assign row_clear_last  = row_clear_write && (row_clear_word == 6'd63);
  assign row_clear_write = !merge_valid && (row_clear_busy || (row_clear_due && pipe_empty));
  assign read_issue      = running && !stop_now && walk_valid && !read_valid && !merge_valid
                        && !row_clear_due && !row_clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_clear_ready <= 1'b0;
    end else begin
      row_clear_ready <= running && !row_clear_last && is_ahead(released, cleared) && is_ahead(complete, cleared);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_clear_busy <= 1'b0;
      row_clear_word <= '0;
      cleared        <= '0;
    end else if (!running || stop_now) begin
      row_clear_busy <= 1'b0;
      row_clear_word <= '0;
      cleared        <= '0;
    end else if (row_clear_write) begin
      row_clear_busy <= !row_clear_last;
      row_clear_word <= row_clear_word + 6'd1;
      if (row_clear_last) begin
        cleared <= cleared + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Port 0 registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_en     <= 1'b0;
      mask_we     <= 1'b0;
      mask_addr   <= '0;
      mask_wdata  <= '0;
      read_valid  <= 1'b0;
      wait_valid  <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= read_issue;
      wait_valid  <= read_valid && running_next;
      merge_valid <= wait_valid && running_next;
      write_valid <= merge_valid && running_next;
      if (clearing) begin
        mask_en    <= 1'b1;
        mask_we    <= 1'b1;
        mask_addr  <= wipe_addr;
        mask_wdata <= '0;
      end else if (!running || stop_now) begin
        mask_en <= 1'b0;
        mask_we <= 1'b0;
      end else if (merge_valid) begin
        mask_en    <= 1'b1;
        mask_we    <= 1'b1;
        mask_addr  <= merge_addr;
        mask_wdata <= merge_word;
      end else if (row_clear_write) begin
        mask_en    <= 1'b1;
        mask_we    <= 1'b1;
        mask_addr  <= {cleared[1:0], cleared[4:2], row_clear_word};
        mask_wdata <= '0;
      end else if (read_issue) begin
        mask_en   <= 1'b1;
        mask_we   <= 1'b0;
        mask_addr <= walk_addr;
      end else begin
        mask_en <= 1'b0;
        mask_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_mask    <= walk_low_mask & walk_high_mask;
      read_code    <= walk_code;
      read_tag     <= walk_first_row;
      read_forward <= wait_valid && (wait_addr == walk_addr);
    end
    wait_addr     <= mask_addr;
    wait_mask     <= read_mask;
    wait_code     <= read_code;
    wait_tag      <= read_tag;
    wait_forward  <= read_forward;
    merge_addr    <= wait_addr;
    merge_mask    <= wait_mask;
    merge_code    <= wait_code;
    merge_tag     <= wait_tag;
    merge_forward <= wait_forward;
    write_tag     <= merge_tag;
  end

  // ==========================================================================
  // Complete count
  // ==========================================================================

  // Every rectangle still in flight has its first row in C to C+31, so its
  // low five row bits are enough to tell whether it holds C back.
  logic                complete_blocked;
  logic [ROW_BITS-1:0] complete_target;
  logic                complete_step;
  logic [ROW_BITS-1:0] complete_next;

  assign complete_blocked = (walk_valid  && (walk_first_row == complete[4:0]))
                         || (read_valid  && (read_tag       == complete[4:0]))
                         || (wait_valid  && (wait_tag       == complete[4:0]))
                         || (merge_valid && (merge_tag      == complete[4:0]))
                         || (write_valid && (write_tag      == complete[4:0]));

  // With a rectangle waiting, every row below its first row is complete
  // once the rectangles in flight are written, since rectangles are sorted.
  assign complete_target = hold_good ? hold_first_row : floor_row;
  assign complete_step   = running
                        && is_ahead(cleared + ROW_BITS'(RING_ROWS), complete)
                        && is_ahead(complete_target, complete)
                        && !complete_blocked;

  // The count walks back to 0 one row per cycle while the ring is wiped, so
  // its Gray code never changes more than one bit in a cycle.
  always_comb begin
    complete_next = complete;
    if (clearing && (complete[PTR_BITS-1:0] != '0)) begin
      complete_next = complete - 1'b1;
    end else if (wipe_done) begin
      complete_next = '0;
    end else if (complete_step) begin
      complete_next = complete + 1'b1;
    end
  end

  // The top Gray bit equals the top count bit, so it is taken from the count
  // rather than kept in a second register that synthesis would merge.
  logic [PTR_BITS-2:0] complete_gray_low;

  assign complete_gray = {complete[PTR_BITS-1], complete_gray_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete          <= '0;
      complete_gray_low <= '0;
    end else begin
      complete          <= complete_next;
      complete_gray_low <= complete_next[PTR_BITS-2:0] ^ complete_next[PTR_BITS-1:1];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  complete_gray_step: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    $countones(complete_gray ^ $past(complete_gray)) <= 1);

  rectangle_not_complete: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    !accept_walk || !is_ahead(complete, hold_first_row));

  // The address holds a row modulo 32. Rows R to C-1 may be read by the gate,
  // so a write must not fall in any of their slots. The wipe at a start is
  // left out, because it clears every slot by design.
  write_outside_read_rows: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    !(running && mask_en && mask_we)
    || !is_ahead(complete - released,
                 ROW_BITS'(5'({mask_addr[8:6], mask_addr[MASK_ADDR-1 -: 2]} - released[4:0]))));

endmodule
