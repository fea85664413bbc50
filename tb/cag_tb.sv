// ============================================================================
// cag_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module cag_tb;

  // ==========================================================================
  // Case storage
  // ==========================================================================

  localparam int SCRIPT_DEPTH = 4096;
  localparam int ROW_DEPTH    = 4096;
  localparam int PIXEL_DEPTH  = 131072;
  localparam int RECT_DEPTH   = 4096;
  localparam int RECORD_DEPTH = 8192;

  // Script commands, one word each: op 127:120, a 119:96, b 95:64, c 63:32
  // and d 31:0, as run_script reads them
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_HEADER      = 8'h01;
  localparam logic [7:0] OP_APB_WRITE   = 8'h02;
  localparam logic [7:0] OP_APB_READ    = 8'h03;
  localparam logic [7:0] OP_APB_POLL    = 8'h04;
  localparam logic [7:0] OP_WAIT_NS     = 8'h05;
  localparam logic [7:0] OP_WAIT_POS    = 8'h06;
  localparam logic [7:0] OP_PIX_GO      = 8'h07;
  localparam logic [7:0] OP_RECT_GO     = 8'h08;
  localparam logic [7:0] OP_RECT_WAIT   = 8'h09;
  localparam logic [7:0] OP_RESET       = 8'h0A;
  localparam logic [7:0] OP_TREADY      = 8'h0B;
  localparam logic [7:0] OP_RECORDS     = 8'h0C;
  localparam logic [7:0] OP_EXPECT_IRQ  = 8'h0D;
  localparam logic [7:0] OP_PIX_IDLE    = 8'h0E;
  localparam logic [7:0] OP_BEFORE_POS  = 8'h0F;
  localparam logic [7:0] OP_WAIT_GROUP  = 8'h10;
  localparam logic [7:0] OP_APB_RANGE   = 8'h11;
  localparam logic [7:0] OP_RECT_IDLE   = 8'h12;
  localparam logic [7:0] OP_RECEIVED    = 8'h13;
  localparam logic [7:0] OP_TEST_MODE   = 8'h14;
  localparam logic [7:0] OP_RESET_PIN   = 8'h15;
  localparam logic [7:0] OP_RESET_NS    = 8'h16;
  localparam logic [7:0] OP_RECT_STOP   = 8'h17;
  localparam logic [7:0] OP_RECT_FROM   = 8'h18;
  localparam logic [7:0] OP_SHIFT       = 8'h19;
  localparam logic [7:0] OP_RESET_AFTER = 8'h1A;

  // Register offsets used by the bench itself
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h014;
  localparam logic [11:0] ADDR_SENT     = 12'h020;
  localparam logic [11:0] ADDR_DROP     = 12'h024;

  logic [127:0] script  [SCRIPT_DEPTH];
  logic [63:0]  rows    [ROW_DEPTH];
  logic [63:0]  pixels  [PIXEL_DEPTH];
  logic [127:0] rects   [RECT_DEPTH];
  logic [127:0] records [RECORD_DEPTH];

  string test_name;
  string case_dir;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real pix_half_ns;
  real period_ns;

  logic pix_clk   = 1'b0;
  logic ras_clk   = 1'b0;
  logic pclk      = 1'b0;
  logic shift_clk = 1'b0;

  logic pix_rst_n = 1'b1;
  logic ras_rst_n = 1'b1;
  logic presetn   = 1'b1;

  // Outputs are judged only once the power-on reset has acted
  bit armed = 1'b0;

  // A stopped clock stays low from its next half period on
  bit func_clocks = 1'b1;
  bit shift_clock = 1'b1;

  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    pix_half_ns = period_ns / 2.0;
    forever #(pix_half_ns) pix_clk = func_clocks && !pix_clk;
  end

  always #8.0  ras_clk   = func_clocks && !ras_clk;
  always #20.0 pclk      = func_clocks && !pclk;
  always #25.0 shift_clk = shift_clock && !shift_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic [15:0] s_pix_tdata  = '0;
  logic [1:0]  s_pix_tuser  = '0;
  logic        s_pix_tlast  = 1'b0;

  logic        m_rec_tvalid;
  logic        m_rec_tready = 1'b0;
  logic [63:0] m_rec_tdata;
  logic        m_rec_tlast;

  logic        s_rect_tvalid = 1'b0;
  logic        s_rect_tready;
  logic [63:0] s_rect_tdata  = '0;
  logic        s_rect_tlast  = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  otisco_cag dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tready  (s_pix_tready),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .m_rec_tvalid  (m_rec_tvalid),
    .m_rec_tready  (m_rec_tready),
    .m_rec_tdata   (m_rec_tdata),
    .m_rec_tlast   (m_rec_tlast),
    .ras_clk       (ras_clk),
    .ras_rst_n     (ras_rst_n),
    .s_rect_tvalid (s_rect_tvalid),
    .s_rect_tready (s_rect_tready),
    .s_rect_tdata  (s_rect_tdata),
    .s_rect_tlast  (s_rect_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .shift_clk     (shift_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors     = 0;
  int max_errors = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL at %0.3f us %s: %s", $realtime / 1000.0, test_name, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Cycle counts and reset ages
  // ==========================================================================

  // An age counts the rising edges since a reset pin rose. A domain leaves
  // reset on its second edge, so it is still in reset at an edge while the
  // age is below 2, and a flop behind it shows its first value from age 3.
  // A pin's fall clears the age at once, since a pulse narrower than a
  // clock period still resets the domain.
  longint pix_cycles = 0;
  longint ras_cycles = 0;
  int     pix_age    = 0;
  int     ras_age    = 0;
  int     apb_age    = 0;

  always @(posedge pix_clk) begin
    pix_cycles <= pix_cycles + 1;
  end

  always @(posedge ras_clk) begin
    ras_cycles <= ras_cycles + 1;
  end

  always @(posedge pix_clk or negedge pix_rst_n) begin
    pix_age <= !pix_rst_n ? 0 : (pix_age < 1000 ? pix_age + 1 : pix_age);
  end

  always @(posedge ras_clk or negedge ras_rst_n) begin
    ras_age <= !ras_rst_n ? 0 : (ras_age < 1000 ? ras_age + 1 : ras_age);
  end

  always @(posedge pclk or negedge presetn) begin
    apb_age <= !presetn ? 0 : (apb_age < 1000 ? apb_age + 1 : apb_age);
  end

  function automatic bit pix_in_reset();
    return !pix_rst_n || pix_age < 2;
  endfunction

  function automatic bit ras_in_reset();
    return !ras_rst_n || ras_age < 2;
  endfunction

  function automatic bit apb_in_reset();
    return !presetn || apb_age < 2;
  endfunction

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  // Row descriptor fields
  //   15:0  idle cycles before the row     24 tuser[1] on beat 0
  //   23:16 noise amplitude                25 no tuser[0] on beat 0
  //   26 no tlast on beat 511              27 tuser[0] also on err_beat
  //   28 tlast also on err_beat            29 random tvalid gaps
  //   30 row counts for row_cycles         40:32 err_beat
  int      pix_limit       = 0;
  int      pix_row         = 0;
  int      pix_beat        = 0;
  bit      pix_in_row      = 1'b0;
  int      pix_idle        = 0;
  int      pix_resume      = -1;
  bit      pix_presented   = 1'b0;
  int      pix_override    = 0;
  longint  pix_pos         = 0;
  longint  pix_row_start   = 0;
  int      pix_row_cycles  = 0;
  int      pix_rows_done   = 0;
  logic [63:0] pix_desc    = '0;

  function automatic logic [15:0] pixel_beat(input int row, input int beat,
                                             input logic [63:0] desc);
    logic [63:0] entry;
    int          amplitude;
    logic [7:0]  low;
    logic [7:0]  high;
    entry = pixels[pix_override];
    if (entry != '1 && int'(entry[51:32]) == row && int'(entry[24:16]) == beat) begin
      return entry[15:0];
    end
    amplitude = int'(desc[23:16]);
    if (amplitude == 0) begin
      return 16'h0000;
    end
    low  = 8'($signed($urandom_range(2 * amplitude)) - amplitude);
    high = 8'($signed($urandom_range(2 * amplitude)) - amplitude);
    return {high, low};
  endfunction

  task automatic present_beat();
    logic [63:0] desc;
    logic [1:0]  user;
    logic        last;
    int          err_beat;
    desc     = pix_desc;
    err_beat = int'(desc[40:32]);
    user     = 2'b00;
    last     = 1'b0;
    if (pix_beat == 0) begin
      user[0] = !desc[25];
      user[1] = desc[24];
    end
    if (desc[27] && pix_beat == err_beat) begin
      user[0] = 1'b1;
    end
    if (pix_beat == 511) begin
      last = !desc[26];
    end
    if (desc[28] && pix_beat == err_beat) begin
      last = 1'b1;
    end
    s_pix_tdata  <= #1 pixel_beat(pix_row, pix_beat, desc);
    s_pix_tuser  <= #1 user;
    s_pix_tlast  <= #1 last;
    s_pix_tvalid <= #1 1'b1;
  endtask

  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      s_pix_tvalid <= #1 1'b0;
      pix_in_row    = 1'b0;
      pix_presented = 1'b0;
      if (pix_resume >= 0) begin
        pix_row    = pix_resume;
        pix_resume = -1;
      end
    end else begin
      if (pix_presented && s_pix_tready) begin
        pix_presented = 1'b0;
        if (pix_beat == 0) begin
          pix_row_start = pix_cycles;
        end
        if (pixels[pix_override] != '1 && int'(pixels[pix_override][51:32]) == pix_row
            && int'(pixels[pix_override][24:16]) == pix_beat) begin
          pix_override++;
        end
        pix_pos = longint'(pix_row) * 512 + longint'(pix_beat) + 1;
        if (pix_beat == 511) begin
          if (pix_desc[30] && int'(pix_cycles - pix_row_start + 1) > pix_row_cycles) begin
            pix_row_cycles = int'(pix_cycles - pix_row_start + 1);
          end
          pix_in_row = 1'b0;
          pix_row++;
          pix_rows_done++;
        end else begin
          pix_beat++;
        end
      end

      // A beat under back-pressure stays as it is
      if (!pix_presented) begin
        if (!pix_in_row && pix_row < pix_limit) begin
          pix_desc   = rows[pix_row];
          pix_in_row = 1'b1;
          pix_beat   = 0;
          pix_idle   = int'(pix_desc[15:0]);
          while (pixels[pix_override] != '1 && int'(pixels[pix_override][51:32]) < pix_row) begin
            pix_override++;
          end
        end
        if (pix_in_row && pix_idle > 0) begin
          pix_idle--;
          s_pix_tvalid <= #1 1'b0;
        end else if (pix_in_row && !(pix_desc[29] && $urandom_range(7) == 0)) begin
          present_beat();
          pix_presented = 1'b1;
        end else begin
          s_pix_tvalid <= #1 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Rectangle driver
  // ==========================================================================

  // Rectangle entry fields
  //   63:0 tdata    64 tlast    111:80 pixel position that releases it
  //   127:112 idle ras_clk cycles before it
  int     rect_limit    = 0;
  int     rect_index    = 0;
  int     rect_accepted = 0;
  int     rect_idle     = -1;
  bit     rect_presented = 1'b0;
  bit     clear_check   = 1'b0;
  longint clear_from    = 0;

  always @(posedge ras_clk) begin
    if (!ras_rst_n) begin
      s_rect_tvalid <= #1 1'b0;
      rect_presented = 1'b0;
      rect_idle      = -1;
    end else begin
      if (rect_presented && s_rect_tready) begin
        rect_presented = 1'b0;
        if (clear_check) begin
          clear_check = 1'b0;
          if (ras_cycles - clear_from < 2048) begin
            fail($sformatf("rectangle taken %0d ras_clk cycles after a start, during the mask clear",
                           ras_cycles - clear_from));
          end
        end
        rect_index++;
        rect_accepted++;
        rect_idle = -1;
      end
      if (!rect_presented) begin
        if (rect_index < rect_limit && pix_pos >= longint'(rects[rect_index][111:80])) begin
          if (rect_idle < 0) begin
            rect_idle = int'(rects[rect_index][127:112]);
          end
          if (rect_idle > 0) begin
            rect_idle--;
            s_rect_tvalid <= #1 1'b0;
          end else begin
            s_rect_tdata  <= #1 rects[rect_index][63:0];
            s_rect_tlast  <= #1 rects[rect_index][64];
            s_rect_tvalid <= #1 1'b1;
            rect_presented = 1'b1;
          end
        end else begin
          s_rect_tvalid <= #1 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Record sink and checker
  // ==========================================================================

  // Expected record fields
  //   63:0 record    95:64 closing row (group)    97:96 table choice (0 any)
  int     record_count     = 0;
  bit     record_matched   [RECORD_DEPTH];
  int     current_group    = -1;
  int     group_first      = 0;
  int     group_choice     [RECORD_DEPTH];
  int     last_choice      = 0;
  bit     drops_allowed    = 1'b0;
  int     received         = 0;
  int     received_since   = 0;
  int     alt_since        = 0;
  bit     verbose          = 1'b0;
  int     tready_mode      = 0;
  int     tready_percent   = 100;
  bit     rec_was_blocked  = 1'b0;
  logic [63:0] rec_held    = '0;
  bit     rec_taken_last   = 1'b0;

  function automatic string describe(input logic [63:0] record);
    return $sformatf("x %0d..%0d, y %0d, height %0d, count %0d, peak %0d", record[9:0],
                     record[19:10], record[35:20], record[43:36], record[55:44], record[63:56]);
  endfunction

  function automatic int group_of(input int index);
    return int'(records[index][95:64]);
  endfunction

  // Group check, once later records arrive or the run ends
  task automatic settle_group(input int first);
    int group;
    int choice;
    int index;
    int missing;
    int has_alt [3];
    int got_alt [3];
    group   = group_of(first);
    missing = 0;
    has_alt = '{0, 0, 0};
    got_alt = '{0, 0, 0};
    index   = first;
    while (index < record_count && group_of(index) == group) begin
      has_alt[int'(records[index][97:96])]++;
      if (record_matched[index]) begin
        got_alt[int'(records[index][97:96])]++;
      end else if (records[index][97:96] == 2'd0) begin
        missing++;
      end
      index++;
    end
    if (drops_allowed) begin
      return;
    end
    if (missing != 0) begin
      index = first;
      while (index < record_count && group_of(index) == group) begin
        if (!record_matched[index] && records[index][97:96] == 2'd0) begin
          $display("  missing record %016h: %s", records[index][63:0], describe(records[index][63:0]));
        end
        index++;
      end
      fail($sformatf("%0d records closing at stream row %0d never arrived", missing, group));
    end
    if (has_alt[1] + has_alt[2] != 0) begin
      choice = got_alt[1] != 0 ? 1 : 2;
      if (got_alt[choice] != has_alt[choice]) begin
        fail($sformatf("row before stream row %0d took part of table %0d only (%0d of %0d records)",
                       group, choice, got_alt[choice], has_alt[choice]));
      end
    end
  endtask

  task automatic take_record(input logic [63:0] record);
    int index;
    int found;
    int alt;
    found = -1;
    index = group_first;
    while (index < record_count) begin
      if (!record_matched[index] && records[index][63:0] == record
          && (group_of(index) >= current_group)) begin
        found = index;
        break;
      end
      index++;
    end
    if (found < 0) begin
      for (index = 0; index < record_count; index++) begin
        if (!record_matched[index] && records[index][63:0] == record) begin
          fail($sformatf("record %016h of closing row %0d arrived after records of closing row %0d",
                         record, group_of(index), current_group));
          return;
        end
      end
      fail($sformatf("unexpected record %016h (%s) after closing row %0d", record, describe(record),
                     current_group));
      return;
    end
    if (group_of(found) != current_group) begin
      while (group_first < record_count && group_of(group_first) < group_of(found)) begin
        settle_group(group_first);
        index = group_first;
        while (group_first < record_count && group_of(group_first) == group_of(index)) begin
          group_first++;
        end
      end
      current_group = group_of(found);
    end
    record_matched[found] = 1'b1;
    alt = int'(records[found][97:96]);
    if (verbose) begin
      $display("  record %016h (%s) closing row %0d", record, describe(record), group_of(found));
    end
    if (alt != 0) begin
      alt_since++;
      if (group_choice[group_first] != 0 && group_choice[group_first] != alt) begin
        fail($sformatf("row before stream row %0d gated with both tables", current_group));
      end
      if (last_choice > alt) begin
        fail($sformatf("rows before stream row %0d went back to the old table", current_group));
      end
      group_choice[group_first] = alt;
      last_choice = alt;
    end
  endtask

  task automatic settle_all();
    while (group_first < record_count) begin
      int index;
      settle_group(group_first);
      index = group_first;
      while (group_first < record_count && group_of(group_first) == group_of(index)) begin
        group_first++;
      end
    end
  endtask

  always @(posedge pix_clk) begin
    if (armed && pix_in_reset()) begin
      if (m_rec_tvalid) begin
        fail("m_rec_tvalid high while the pixel domain is in reset");
      end
    end else if (armed) begin
      if (rec_was_blocked && !m_rec_tvalid) begin
        fail("m_rec_tvalid fell before the record was taken");
      end
      if (rec_was_blocked && m_rec_tvalid && m_rec_tdata != rec_held) begin
        fail($sformatf("m_rec_tdata changed under back-pressure (%016h to %016h)", rec_held, m_rec_tdata));
      end
      if (m_rec_tvalid && !m_rec_tlast) begin
        fail("m_rec_tlast low on a record");
      end
      if (m_rec_tvalid && m_rec_tready) begin
        if (rec_taken_last) begin
          fail("two records in consecutive cycles");
        end
        received++;
        received_since++;
        take_record(m_rec_tdata);
      end
    end
    rec_taken_last  = m_rec_tvalid && m_rec_tready && !pix_in_reset();
    rec_was_blocked = m_rec_tvalid && !m_rec_tready && !pix_in_reset();
    rec_held        = m_rec_tdata;
    case (tready_mode)
      0:       m_rec_tready <= #1 1'b1;
      1:       m_rec_tready <= #1 1'b0;
      default: m_rec_tready <= #1 ($urandom_range(99) < tready_percent);
    endcase
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  bit     first_access_after_reset = 1'b0;
  int     apb_waits                = 0;
  logic [7:0] irq_mask_shadow      = '0;
  int     irq_mask_age             = 0;

  always @(posedge pix_clk) begin
    if (armed && pix_in_reset() && s_pix_tready) begin
      fail($sformatf("s_pix_tready high %0d edges after pix_rst_n rose", pix_age + 1));
    end
    if (armed && pix_rst_n && pix_age >= 3 && !s_pix_tready) begin
      fail("s_pix_tready low outside reset");
    end
  end

  always @(posedge ras_clk) begin
    if (armed && ras_in_reset() && s_rect_tready) begin
      fail($sformatf("s_rect_tready high %0d edges after ras_rst_n rose", ras_age + 1));
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      irq_mask_shadow = '0;
    end
    irq_mask_age = irq_mask_shadow == 0 ? irq_mask_age + 1 : 0;
    if (armed && apb_in_reset() && apb_pready) begin
      fail($sformatf("apb_pready high %0d edges after presetn rose", apb_age + 1));
    end
    if (armed && apb_in_reset() && apb_irq) begin
      fail("apb_irq high while the APB domain is in reset");
    end
    if (!apb_in_reset() && irq_mask_age > 3 && apb_irq) begin
      fail("apb_irq high while IRQ_MASK is 0");
    end
    if (!apb_in_reset() && apb_psel && apb_penable && !apb_pready) begin
      apb_waits++;
      if (!first_access_after_reset || apb_waits > 4) begin
        fail("apb_pready low in an access phase");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Edge that ended the last access
  realtime apb_end_time = 0;

  // In test mode the APB domain runs from shift_clk, and its reset pin is
  // held released inside the block.
  task automatic apb_edge();
    if (test_mode) begin
      @(posedge shift_clk);
    end else begin
      @(posedge pclk);
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int edges;
    apb_edge();
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = data;
    apb_edge();
    #1;
    apb_penable = 1'b1;
    apb_waits   = 0;
    edges       = 0;
    forever begin
      apb_edge();
      edges++;
      if (!presetn && !test_mode) begin
        rdata = '0;
        err   = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        err   = apb_pslverr;
        break;
      end
      if (edges > 16) begin
        fail($sformatf("APB access to %03h never completed", addr));
        rdata = '0;
        err   = 1'b1;
        break;
      end
    end
    apb_end_time = $realtime;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    first_access_after_reset = 1'b0;
    if (write && !err && addr[11:2] == ADDR_IRQ_MASK[11:2]) begin
      irq_mask_shadow = data[7:0];
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] rdata;
    logic        err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err != expect_err) begin
      fail($sformatf("APB write of %08h to %03h: pslverr %0d, expected %0d", data, addr, err, expect_err));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic err);
    apb_access(1'b0, addr, '0, rdata, err);
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  bit measure_rows = 1'b0;
  bit late_resets  = 1'b0;

  task automatic run_script();
    int          pc;
    logic [127:0] command;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] rdata;
    logic        err;
    realtime     deadline;
    realtime     moment;
    logic [31:0] value;
    pc = 0;
    forever begin
      command = script[pc];
      op = command[127:120];
      a  = command[119:96];
      b  = command[95:64];
      c  = command[63:32];
      d  = command[31:0];
      pc++;
      case (op)
        OP_END: begin
          return;
        end

        OP_HEADER: begin
          drops_allowed = c[0];
          measure_rows  = c[1];
        end

        OP_APB_WRITE: begin
          if (c[1]) begin
            clear_check = 1'b1;
            clear_from  = ras_cycles;
          end
          apb_write(a[11:0], b, c[0]);
        end

        OP_APB_READ: begin
          apb_read(a[11:0], rdata, err);
          if (err != d[0]) begin
            fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", a[11:0], err, d[0]));
          end else if (!err && (rdata & c) != (b & c)) begin
            fail($sformatf("APB read of %03h gave %08h, expected %08h under mask %08h",
                           a[11:0], rdata, b, c));
          end
        end

        OP_APB_RANGE: begin
          apb_read(a[11:0], rdata, err);
          value = rdata & d;
          if (err || value < b || value > c) begin
            fail($sformatf("APB read of %03h gave %0d, expected %0d to %0d", a[11:0], value, b, c));
          end
        end

        OP_APB_POLL: begin
          deadline = $realtime + real'(d) * 1000.0;
          forever begin
            apb_read(a[11:0], rdata, err);
            if (!err && (rdata & c) == b) begin
              break;
            end
            if ($realtime > deadline) begin
              fail($sformatf("register %03h did not reach %08h under mask %08h in %0d us (last %08h)",
                             a[11:0], b, c, d, rdata));
              break;
            end
          end
        end

        OP_WAIT_NS: begin
          #(real'(b));
        end

        OP_WAIT_POS: begin
          wait (pix_pos >= longint'(b));
          @(posedge pix_clk);
          #3;
        end

        OP_BEFORE_POS: begin
          if (pix_pos >= longint'(b)) begin
            fail($sformatf("the pixel stream already reached row %0d beat %0d", (b - 1) / 512, (b - 1) % 512));
          end
        end

        OP_PIX_GO: begin
          pix_limit = int'(b);
        end

        OP_PIX_IDLE: begin
          deadline = $realtime + real'(d) * 1000.0;
          while ((pix_row < pix_limit || pix_in_row) && $realtime < deadline) begin
            @(posedge pix_clk);
          end
          if (pix_row < pix_limit || pix_in_row) begin
            fail($sformatf("pixel stream stuck at row %0d beat %0d", pix_row, pix_beat));
          end
        end

        OP_RECT_GO: begin
          rect_limit = int'(b);
        end

        OP_RECT_WAIT: begin
          deadline = $realtime + real'(d) * 1000.0;
          while (rect_accepted < int'(b) && $realtime < deadline) begin
            @(posedge ras_clk);
          end
          if (rect_accepted < int'(b)) begin
            fail($sformatf("only %0d rectangles taken, expected %0d", rect_accepted, b));
          end
        end

        OP_RECT_IDLE: begin
          deadline = $realtime + real'(d) * 1000.0;
          while (rect_index < rect_limit && $realtime < deadline) begin
            @(posedge ras_clk);
          end
          if (rect_index < rect_limit) begin
            fail($sformatf("rectangle stream stuck at beat %0d of %0d", rect_index, rect_limit));
          end
        end

        OP_RESET: begin
          case (a[1:0])
            2'd0: begin
              @(posedge pix_clk);
              #3;
              pix_resume     = int'(c);
              received_since = 0;
              alt_since      = 0;
              pix_rst_n      = 1'b0;
              repeat (b) @(posedge pix_clk);
              #3;
              pix_rst_n      = 1'b1;
            end
            2'd1: begin
              @(posedge ras_clk);
              #3;
              ras_rst_n = 1'b0;
              repeat (b) @(posedge ras_clk);
              #3;
              ras_rst_n = 1'b1;
            end
            default: begin
              @(posedge pclk);
              #3;
              presetn = 1'b0;
              repeat (b) @(posedge pclk);
              #3;
              presetn = 1'b1;
              first_access_after_reset = 1'b1;
            end
          endcase
        end

        OP_RESET_PIN: begin
          case (a[1:0])
            2'd0:    @(posedge pix_clk);
            2'd1:    @(posedge ras_clk);
            default: @(posedge pclk);
          endcase
          #3;
          if (b[0]) begin
            release_pin(a[1:0]);
          end else begin
            if (a[1:0] == 2'd0) begin
              pix_resume = int'(c);
            end
            assert_pin(a[1:0]);
          end
        end

        OP_RESET_NS: begin
          @(posedge pclk);
          #(real'(c) / 1000.0);
          assert_pin(a[1:0]);
          #(real'(b) / 1000.0);
          release_pin(a[1:0]);
        end

        // Pulse timed from the edge that ended the last APB access. One due
        // before the op is reached fails rather than land late.
        OP_RESET_AFTER: begin
          moment = apb_end_time + real'(c) / 1000.0;
          if (moment < $realtime) begin
            fail($sformatf("reset pulse due %0.3f ns after the last APB access, too early", real'(c) / 1000.0));
          end else begin
            #(moment - $realtime);
          end
          assert_pin(a[1:0]);
          #(real'(b) / 1000.0);
          release_pin(a[1:0]);
        end

        OP_RECT_STOP: begin
          rect_limit = rect_index + int'(rect_presented);
          deadline   = $realtime + 20000.0;
          while (rect_presented && $realtime < deadline) begin
            @(posedge ras_clk);
          end
          if (rect_presented) begin
            fail($sformatf("rectangle %0d was never taken", rect_index));
          end
        end

        OP_RECT_FROM: begin
          rect_index = int'(b);
          rect_limit = int'(c);
          rect_idle  = -1;
        end

        OP_SHIFT: begin
          shift_dump(int'(b), int'(c));
        end

        OP_TREADY: begin
          tready_mode    = int'(a);
          tready_percent = int'(b);
        end

        OP_RECORDS: begin
          #3000;
          if (!drops_allowed) begin
            settle_all();
          end
          apb_read(ADDR_SENT, rdata, err);
          if (err || rdata[15:0] != 16'(received_since)) begin
            fail($sformatf("RECORDS_SENT reads %0d, %0d records were taken", rdata[15:0], received_since));
          end
          apb_read(ADDR_DROP, rdata, err);
          if (err || rdata[15:0] != 16'(int'(b) + alt_since - received_since)) begin
            fail($sformatf("RECORDS_SENT %0d plus RECORDS_DROP %0d is not the %0d records expected",
                           received_since, rdata[15:0], int'(b) + alt_since));
          end
          if (c[1] && rdata[15:0] == 0) begin
            fail("no record was dropped under back-pressure");
          end
        end

        OP_TEST_MODE: begin
          test_mode_step(a[0], b[2:0]);
        end

        OP_RECEIVED: begin
          if (received_since < int'(b)) begin
            fail($sformatf("only %0d records taken, at least %0d expected by now", received_since, b));
          end
        end

        OP_EXPECT_IRQ: begin
          deadline = $realtime + real'(b) * 40.0;
          while (apb_irq != a[0] && $realtime < deadline) begin
            @(posedge pclk);
          end
          if (apb_irq != a[0]) begin
            fail($sformatf("apb_irq stayed %0d", apb_irq));
          end
        end

        OP_WAIT_GROUP: begin
          deadline = $realtime + real'(d) * 1000.0;
          while ($realtime < deadline && !groups_done(int'(b))) begin
            repeat (64) @(posedge pix_clk);
          end
          if (!groups_done(int'(b))) begin
            fail($sformatf("records closing up to stream row %0d did not all arrive", b));
          end
        end

        default: begin
          fail($sformatf("unknown script command %02h at %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // Test mode entry and exit. Every clock is stopped low for each change,
  // and scan_en is raised around the change of test_mode. Between entry and
  // exit scan_en is low, so every domain runs its function from shift_clk.
  // The reset pins named in held fall inside test mode and rise after exit.
  task automatic test_mode_step(input bit enter, input logic [2:0] held);
    func_clocks = 1'b0;
    shift_clock = 1'b0;
    #60;
    scan_en = 1'b1;
    #5;
    test_mode = enter;
    #5;
    scan_en = 1'b0;
    #5;
    if (enter) begin
      if (held[0]) begin
        pix_rst_n      = 1'b0;
        received_since = 0;
        alt_since      = 0;
      end
      ras_rst_n   = ras_rst_n & ~held[1];
      presetn     = presetn & ~held[2];
      #5;
      shift_clock = 1'b1;
    end else begin
      func_clocks = 1'b1;
      shift_clock = 1'b1;
      repeat (4) @(posedge pclk);
      #3;
      pix_rst_n = pix_rst_n | held[0];
      ras_rst_n = ras_rst_n | held[1];
      presetn   = presetn | held[2];
      first_access_after_reset = held[2];
      repeat (4) @(posedge pclk);
    end
  endtask

  task automatic assert_pin(input logic [1:0] domain);
    case (domain)
      2'd0: begin
        received_since = 0;
        alt_since      = 0;
        pix_rst_n      = 1'b0;
      end
      2'd1:    ras_rst_n = 1'b0;
      default: presetn   = 1'b0;
    endcase
  endtask

  task automatic release_pin(input logic [1:0] domain);
    case (domain)
      2'd0:    pix_rst_n = 1'b1;
      2'd1:    ras_rst_n = 1'b1;
      default: begin
        presetn = 1'b1;
        first_access_after_reset = 1'b1;
      end
    endcase
  endtask

  // State dump in shift mode, with random bits on every chain input. The
  // bits shifted in leave no state that a restart may use, so every reset
  // pin falls before the functional clocks run again.
  bit scan_random = 1'b0;

  always @(negedge shift_clk) begin
    if (scan_random) begin
      scan_in <= 8'($urandom);
    end
  end

  task automatic shift_dump(input int pulses, input int resume);
    func_clocks = 1'b0;
    shift_clock = 1'b0;
    #60;
    scan_en = 1'b1;
    #50;
    test_mode = 1'b1;
    #50;
    scan_random = 1'b1;
    shift_clock = 1'b1;
    repeat (pulses) @(posedge shift_clk);
    @(negedge shift_clk);
    shift_clock = 1'b0;
    scan_random = 1'b0;
    #60;
    test_mode = 1'b0;
    #50;
    scan_en = 1'b0;
    #50;
    pix_resume = resume;
    assert_pin(2'd0);
    assert_pin(2'd1);
    assert_pin(2'd2);
    #50;
    func_clocks = 1'b1;
    shift_clock = 1'b1;
    repeat (4) @(posedge pclk);
    #3;
    release_pin(2'd0);
    release_pin(2'd1);
    release_pin(2'd2);
    repeat (4) @(posedge pclk);
  endtask

  function automatic bit groups_done(input int group);
    for (int i = 0; i < record_count; i++) begin
      if (group_of(i) <= group && records[i][97:96] == 2'd0 && !record_matched[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_ns = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    case_dir = {"tests/cases/", test_name, "/"};

    for (int i = 0; i < PIXEL_DEPTH; i++) pixels[i] = '1;
    for (int i = 0; i < RECORD_DEPTH; i++) records[i] = '1;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    $readmemh({case_dir, "script.memh"}, script);
    $readmemh({case_dir, "rows.memh"}, rows);
    $readmemh({case_dir, "pixels.memh"}, pixels);
    $readmemh({case_dir, "rects.memh"}, rects);
    $readmemh({case_dir, "records.memh"}, records);
    while (record_count < RECORD_DEPTH && records[record_count][95:64] != '1) begin
      record_matched[record_count] = 1'b0;
      group_choice[record_count]   = 0;
      record_count++;
    end
    if (script[0][127:120] != OP_HEADER) begin
      $display("BENCH FAIL %s: no script in %s", test_name, case_dir);
      $finish;
    end
    watchdog_ns = longint'(script[0][95:64]) * 1000;
    late_resets = script[0][34];

    // Power-on reset of every domain. A case may keep the pixel and
    // rasterizer domains in reset and release them from its script.
    #2;
    pix_rst_n = 1'b0;
    ras_rst_n = 1'b0;
    presetn   = 1'b0;
    repeat (4) @(posedge pclk);
    armed = 1'b1;
    repeat (4) @(posedge pclk);
    #3;
    pix_rst_n = !late_resets;
    ras_rst_n = !late_resets;
    presetn   = 1'b1;
    repeat (4) @(posedge pclk);

    run_script();

    settle_all();
    if (measure_rows) begin
      $display("FIGURE row_cycles %0d", pix_row_cycles);
    end
    $display("records taken %0d of %0d expected, %0d pixel rows, %0d rectangles",
             received, record_count, pix_rows_done, rect_accepted);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    end
    $finish;
  end

  initial begin
    #1;
    wait (watchdog_ns != 0);
    #(real'(watchdog_ns));
    fail($sformatf("watchdog after %0d us (pixel row %0d, rectangle %0d, %0d records)",
                   watchdog_ns / 1000, pix_row, rect_index, received));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
