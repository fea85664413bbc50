// ============================================================================
// cag_gate.sv : pixel framing, mask read and thresholding
// ============================================================================

module cag_gate
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // pixel stream
  input  logic                  s_pix_tvalid,
  output logic                  s_pix_tready,
  input  logic [15:0]           s_pix_tdata,
  input  logic [1:0]            s_pix_tuser,
  input  logic                  s_pix_tlast,

  // committed configuration
  input  logic                  cfg_enable,
  input  logic                  cfg_start,
  input  logic [Y_BITS-1:0]     cfg_swath_rows,
  input  logic [TABLE_BITS-1:0] cfg_table,
  input  logic                  cfg_table_new,

  // mask read port
  output logic                  mask_rd_en,
  output logic [MASK_ADDR-1:0]  mask_rd_addr,
  input  logic [31:0]           mask_rd_data,

  // ring pointers and peer state
  input  logic [PTR_BITS-1:0]   complete_gray,
  output logic [PTR_BITS-1:0]   release_gray,
  input  logic                  peer_alive,
  input  logic                  peer_run,
  input  logic                  peer_fault,
  output logic                  own_alive,
  output logic                  own_run,
  output logic                  own_fault,

  // defect stream to the labeler
  output logic                  lb_valid,
  output logic [1:0]            lb_defect,
  output logic [7:0]            lb_mag0,
  output logic [7:0]            lb_mag1,
  output logic [8:0]            lb_x,
  output logic [Y_BITS-1:0]     lb_y,
  output logic                  lb_row_first,
  output logic                  lb_row_last,
  output logic                  lb_swath_first,
  output logic                  lb_swath_last,
  output logic                  lb_swath_cut,

  // events
  output logic                  ev_underrun,
  output logic                  ev_frame_err,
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

  // Gray code of a count, less the top bit
  function automatic logic [PTR_BITS-2:0] gray_low(input logic [PTR_BITS-1:0] count);
    return count[PTR_BITS-2:0] ^ count[PTR_BITS-1:1];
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
  // Input register
  // ==========================================================================

  logic        beat_valid;
  logic [15:0] beat_data;
  logic [1:0]  beat_user;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      s_pix_tready <= 1'b1;
      beat_valid   <= s_pix_tvalid && s_pix_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_pix_tvalid && s_pix_tready) begin
      beat_data <= s_pix_tdata;
      beat_user <= s_pix_tuser;
      beat_last <= s_pix_tlast;
    end
  end

  // ==========================================================================
  // Row framing
  // ==========================================================================

  logic                framed;
  logic                beat_framed;
  logic [8:0]          beat_x;
  logic                beat_first;
  logic                beat_final;
  logic                row_start;
  logic                row_end;
  logic                frame_bad;
  logic [Y_BITS-1:0]   row_y;
  logic [Y_BITS-1:0]   row_y_next;
  logic                row_is_last;

  // Counting starts at the first row start after reset, so that a reset in
  // the middle of a row does not leave the count out of step for good.
  assign beat_framed = beat_valid && (framed || beat_user[0]);
  assign row_start   = beat_framed && beat_first;
  assign row_end     = beat_framed && beat_final;
  assign frame_bad   = beat_framed && ((beat_user[0] != beat_first) || (beat_last != beat_final));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed     <= 1'b0;
      beat_x     <= '0;
      beat_first <= 1'b1;
      beat_final <= 1'b0;
    end else if (beat_framed) begin
      framed     <= 1'b1;
      beat_x     <= beat_x + 1'b1;
      beat_first <= (beat_x == 9'd511);
      beat_final <= (beat_x == 9'd510);
    end
  end

  // ==========================================================================
  // Complete count
  // ==========================================================================

  logic                running;
  logic                armed;
  logic [PTR_BITS-1:0] complete_sample;
  logic [PTR_BITS-1:0] complete_prev;
  logic [PTR_BITS-1:0] complete_step;
  logic                complete_jump;
  logic [ROW_BITS-1:0] complete;

  assign complete_step   = complete_sample - complete_prev;
  assign complete_jump   = (complete_step > 6'd1);

  // A count that jumps is not added, and the stop follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_sample <= '0;
      complete_prev   <= '0;
      complete        <= '0;
    end else begin
      complete_sample <= gray_to_binary(complete_gray);
      complete_prev   <= complete_sample;
      if (!running) begin
        complete <= ROW_BITS'(complete_sample);
      end else if (!complete_jump) begin
        complete <= complete + ROW_BITS'(complete_step);
      end
    end
  end

  // ==========================================================================
  // Start and stop
  // ==========================================================================

  logic start_now;
  logic peer_lost;
  logic peer_was_alive;
  logic peer_gone;
  logic marker_bad;
  logic fault_now;
  logic stop_now;
  logic live;

  // An armed end also stops on a fall of the peer's alive level, while a
  // level that was low when it was armed may rise, as after power-up. No start
  // arms the end while the peer holds a fault, which only a commit with ENABLE
  // clear ends.
  assign peer_gone  = peer_was_alive && !peer_alive;
  assign start_now  = armed && !peer_gone && row_start && beat_user[1] && peer_run;
  assign marker_bad = running && row_start && (beat_user[1] != row_is_last);
  assign fault_now  = (running && (peer_lost || marker_bad)) || (armed && peer_gone);
  assign stop_now   = running && (fault_now || !cfg_enable);
  assign live       = (running && !stop_now) || start_now;
  assign own_run    = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      armed          <= 1'b0;
      own_fault      <= 1'b0;
      peer_lost      <= 1'b0;
      peer_was_alive <= 1'b0;
      ev_ring_stop   <= 1'b0;
    end else begin
      peer_lost      <= running && (!peer_alive || peer_fault || complete_jump);
      peer_was_alive <= peer_alive;
      running        <= live;
      ev_ring_stop   <= fault_now;
      if (start_now || !cfg_enable || fault_now) begin
        armed <= 1'b0;
      end else if (cfg_start && !running && !peer_fault) begin
        armed <= 1'b1;
      end
      if (fault_now) begin
        own_fault <= 1'b1;
      end else if ((cfg_start && !running) || !cfg_enable) begin
        own_fault <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Swath rows and ring rows
  // ==========================================================================

  // A stop at a row start still sends that row, without defects, when it
  // leaves a swath open, so that the labeler sees the swath end.
  logic                deliver_row;
  logic                deliver;
  logic                row_complete;
  logic                first_row_complete;
  logic                next_row_complete;
  logic                complete_now;
  logic                care;
  logic [ROW_BITS-1:0] ring_row;
  logic [ROW_BITS-1:0] ring_row_next;
  logic [ROW_BITS-1:0] beat_ring_row;
  logic [PTR_BITS-1:0] release_count;

  assign row_y_next    = (start_now || row_is_last) ? '0 : row_y + 1'b1;
  assign ring_row_next = start_now ? '0 : (row_y_next[0] ? ring_row : ring_row + 1'b1);
  assign beat_ring_row = row_start ? ring_row_next : ring_row;
  assign complete_now  = row_y_next[0] ? row_complete : (start_now ? first_row_complete : next_row_complete);
  assign deliver       = row_start ? (live || (running && !row_is_last)) : deliver_row;
  assign care          = live && deliver && (row_start ? complete_now : row_complete);

  // The completeness of the next cell row is prepared a cycle ahead, from a
  // count at most two cycles old, which only makes the decision later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row_complete <= 1'b0;
      next_row_complete  <= 1'b0;
    end else begin
      first_row_complete <= is_ahead(complete, '0);
      next_row_complete  <= is_ahead(complete, ring_row + 1'b1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_y        <= '0;
      row_is_last  <= 1'b0;
      deliver_row  <= 1'b0;
      row_complete <= 1'b0;
      ring_row     <= '0;
    end else if (row_start) begin
      row_y        <= row_y_next;
      row_is_last  <= (row_y_next == cfg_swath_rows - 1'b1);
      deliver_row  <= deliver;
      row_complete <= live && complete_now;
      ring_row     <= ring_row_next;
    end
  end

  // ==========================================================================
  // Released count
  // ==========================================================================

  // The top Gray bit equals the top count bit, so it is taken from the count
  // rather than kept in a second register that synthesis would merge.
  logic [PTR_BITS-2:0] release_gray_low;

  assign release_gray = {release_count[PTR_BITS-1], release_gray_low};

  // After a stop the count is held until the peer has stopped too, then it
  // walks back to 0 one row per cycle so that its Gray code stays one bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count    <= '0;
      release_gray_low <= '0;
    end else begin
      if (running && !stop_now && row_end && row_y[0]) begin
        release_count    <= release_count + 1'b1;
        release_gray_low <= gray_low(release_count + 1'b1);
      end else if (!running && !peer_run && (release_count != '0)) begin
        release_count    <= release_count - 1'b1;
        release_gray_low <= gray_low(release_count - 1'b1);
      end
    end
  end

  // ==========================================================================
  // Mask read
  // ==========================================================================

  logic read_now;

  assign read_now = beat_framed && care && (beat_x[2:0] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_rd_en   <= 1'b0;
      mask_rd_addr <= '0;
    end else begin
      mask_rd_en <= read_now;
      if (read_now) begin
        mask_rd_addr <= {beat_ring_row[1:0], beat_ring_row[4:2], beat_x[8:3]};
      end
    end
  end

  // ==========================================================================
  // Table request and events
  // ==========================================================================

  logic table_pending;
  logic table_load;

  assign table_load = row_start && (table_pending || cfg_table_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      ev_underrun   <= 1'b0;
      ev_frame_err  <= 1'b0;
    end else begin
      table_pending <= (table_pending || cfg_table_new) && !row_start;
      ev_underrun   <= row_start && live && !complete_now;
      ev_frame_err  <= frame_bad || marker_bad;
    end
  end

  // ==========================================================================
  // Delay pipeline
  // ==========================================================================

  // Beats wait three cycles for the mask word: read presented in stage 1,
  // macro output after the falling edge in stage 2, ring register in stage 3.
  logic [3:0]  stage_valid;
  logic [2:0]  stage_care;
  logic [2:0]  stage_table_load;
  logic [3:0]  stage_row_first;
  logic [3:0]  stage_row_last;
  logic [3:0]  stage_swath_first;
  logic [3:0]  stage_swath_last;
  logic [3:0]  stage_swath_cut;
  logic [2:0][2:0] stage_nibble;
  logic [15:0] stage_data [4];
  logic [3:0]  code;
  logic        swath_first_now;
  logic        swath_last_now;
  logic        swath_cut_now;

  assign swath_first_now = row_start && live && (row_y_next == '0);
  assign swath_last_now  = row_end && deliver && (row_is_last || !live);

  // A stop between rows ends an open swath at once, since no row may follow
  // to carry its end.
  assign swath_cut_now   = stop_now && !beat_framed && beat_first && deliver_row && !row_is_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= '0;
      stage_care        <= '0;
      stage_table_load  <= '0;
      stage_row_first   <= '0;
      stage_row_last    <= '0;
      stage_swath_first <= '0;
      stage_swath_last  <= '0;
      stage_swath_cut   <= '0;
      code              <= '0;
    end else begin
      stage_valid       <= {stage_valid[2:0],       beat_framed && deliver};
      stage_care        <= {stage_care[1:0],        beat_framed && care};
      stage_table_load  <= {stage_table_load[1:0],  table_load};
      stage_row_first   <= {stage_row_first[2:0],   row_start};
      stage_row_last    <= {stage_row_last[2:0],    row_end};
      stage_swath_first <= {stage_swath_first[2:0], swath_first_now};
      stage_swath_last  <= {stage_swath_last[2:0],  swath_last_now};
      stage_swath_cut   <= {stage_swath_cut[2:0],   swath_cut_now};
      code              <= mask_rd_data[4*stage_nibble[2] +: 4] & {4{stage_care[2]}};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0]   <= beat_data;
    stage_data[1]   <= stage_data[0];
    stage_data[2]   <= stage_data[1];
    stage_data[3]   <= stage_data[2];
    stage_nibble[0] <= beat_x[2:0];
    stage_nibble[1] <= stage_nibble[0];
    stage_nibble[2] <= stage_nibble[1];
  end

  // ==========================================================================
  // Threshold table
  // ==========================================================================

  // The active copy changes as the first beat of a row enters the threshold
  // stage, so the last beats of the row before still use the old table.
  logic                  table_clk;
  logic [TABLE_BITS-1:0] active_table;

  cag_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (stage_table_load[2]),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= '1;
    end else begin
      active_table <= cfg_table;
    end
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  logic [15:0] threshold;
  logic [7:0]  bright;
  logic [7:0]  dark;
  logic [1:0]  defect;
  logic [7:0]  magnitude [2];

  always_comb begin
    threshold = '1;
    for (int c = 1; c < 16; c++) begin
      if (code == 4'(c)) begin
        threshold = active_table[16*c-1 -: 16];
      end
    end
  end

  assign bright = threshold[7:0];
  assign dark   = threshold[15:8];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0] pixel;
      logic       is_bright;
      logic       is_dark;
      pixel        = stage_data[3][8*p +: 8];
      is_bright    = $signed({pixel[7], pixel}) >= $signed({1'b0, bright});
      is_dark      = $signed({pixel[7], pixel}) <= -$signed({1'b0, dark});
      defect[p]    = (code != '0) && (is_bright || is_dark);
      magnitude[p] = pixel[7] ? (8'd0 - pixel) : pixel;
    end
  end

  // ==========================================================================
  // Labeler stream
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid       <= 1'b0;
      lb_defect      <= '0;
      lb_mag0        <= '0;
      lb_mag1        <= '0;
      lb_x           <= '0;
      lb_y           <= '0;
      lb_row_first   <= 1'b0;
      lb_row_last    <= 1'b0;
      lb_swath_first <= 1'b0;
      lb_swath_last  <= 1'b0;
      lb_swath_cut   <= 1'b0;
    end else begin
      lb_valid       <= stage_valid[3];
      lb_defect      <= defect & {2{stage_valid[3]}};
      lb_mag0        <= (stage_valid[3] && defect[0]) ? magnitude[0] : 8'd0;
      lb_mag1        <= (stage_valid[3] && defect[1]) ? magnitude[1] : 8'd0;
      lb_row_first   <= stage_valid[3] && stage_row_first[3];
      lb_row_last    <= stage_valid[3] && stage_row_last[3];
      lb_swath_first <= stage_valid[3] && stage_swath_first[3];
      lb_swath_last  <= stage_valid[3] && stage_swath_last[3];
      lb_swath_cut   <= stage_swath_cut[3];
      if (stage_valid[3]) begin
        lb_x <= stage_row_first[3] ? 9'd0 : lb_x + 1'b1;
      end
      if (stage_valid[3] && stage_row_first[3]) begin
        lb_y <= stage_swath_first[3] ? '0 : lb_y + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  release_gray_step: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    $countones(release_gray ^ $past(release_gray)) <= 1);

  read_only_complete: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    !read_now || is_ahead(complete, beat_ring_row));

  // R is kept in six bits, so the row read must lie in the 32 rows from R
  // taken modulo 64. With the check above it lies in R to C-1.
  read_not_released: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    !read_now || (PTR_BITS'(beat_ring_row[PTR_BITS-1:0] - release_count) < PTR_BITS'(RING_ROWS)));

  start_released_zero: assert property (@(posedge clk) disable iff (!own_alive || test_mode)
    !start_now || (release_count == '0));

endmodule
