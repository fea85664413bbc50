// ============================================================================
// state_dump_tb.sv : live state dumped through the scan chains
// ============================================================================

`timescale 1ns/1ps

module state_dump_tb;

  localparam int SWATH_ROWS = 8;
  localparam int ROW_BEATS  = 512;
  localparam int STOP_ROW   = 6;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_SWATH_ROWS   = 12'h008;
  localparam logic [11:0] ADDR_COMMIT       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_IRQ_MASK     = 12'h014;
  localparam logic [11:0] ADDR_STATE        = 12'h018;
  localparam logic [11:0] ADDR_RECORDS_SENT = 12'h020;
  localparam logic [11:0] ADDR_UNDERRUNS    = 12'h028;
  localparam logic [11:0] ADDR_LABEL_OVFS   = 12'h02C;
  localparam logic [11:0] ADDR_RING_STOPS   = 12'h034;
  localparam logic [11:0] ADDR_THRESH1      = 12'h044;

  // Records of the whole swath: 147 from row 0, one merged pair, the
  // three-defect case (two), a blob, eleven dots, two at the row ends and
  // the two lines
  localparam int SWATH_RECORDS = 166;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // A stopped clock finishes its high phase and stays low.
  bit   func_clocks = 1'b1;
  logic pix_clk     = 1'b0;
  logic ras_clk     = 1'b0;
  logic pclk        = 1'b0;
  logic shift_clk   = 1'b0;

  always #6.0  pix_clk = func_clocks && !pix_clk;
  always #8.0  ras_clk = func_clocks && !ras_clk;
  always #20.0 pclk    = func_clocks && !pclk;

  logic pix_rst_n = 1'b0;
  logic ras_rst_n = 1'b0;
  logic presetn   = 1'b0;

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

  // Chains, flop and SRAM readers written by state_dump.py for this netlist
  `include "state_dump_cells.svh"

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  // Thresholds of codes 1 to 3, {DARK, BRIGHT}. Code 1 covers the swath,
  // codes 2 and 3 two areas inside it, and the other codes are unused.
  function automatic logic [15:0] thresholds(input int code);
    case (code)
      1:       return {8'd100, 8'd100};
      2:       return {8'd80, 8'd60};
      3:       return {8'd40, 8'd30};
      default: return {8'(200 + code), 8'(180 + code)};
    endcase
  endfunction

  function automatic int pixel(input int row, input int x);
    // Row 0: more isolated pixels than labels, the first twenty continued
    // in row 1
    if (row == 0 && x % 6 == 0) begin
      return 110 + (x / 6) % 18;
    end
    if (row == 1 && x % 6 == 0 && x < 120) begin
      return -110;
    end

    // Rows 3 and 4: two upper defects joined by one beat, and a beat that
    // touches two upper defects right after a beat that touched one
    if (row == 3 && (x == 409 || x == 412 || x == 617 || x == 620 || x == 622)) begin
      return 112;
    end
    if (row == 4 && (x == 410 || x == 411 || x == 618 || x == 620 || x == 621)) begin
      return -115;
    end

    // Row 4: a blob and ten dots that close at the end of row 5
    if (row == 4 && x >= 900 && x <= 903) begin
      return 105 + x - 900;
    end
    if (row == 4 && x >= 930 && x < 1010 && (x - 930) % 8 == 0) begin
      return -120;
    end

    // A defect at the end of row 4 under one at the end of row 3, then one
    // at the start of row 5 under one at the start of row 4: the row change
    // needs two record reads in one cycle, and port 0 takes one of them. The
    // dot three beats earlier is evicted in that cycle and has to wait.
    if (row == 4 && x == 1016) begin
      return 108;
    end
    if ((row == 3 || row == 4) && x == 1023) begin
      return 118;
    end
    if ((row == 4 || row == 5) && x == 0) begin
      return -118;
    end

    // Lines in the code 2 and code 3 areas, open to the end of the swath
    if (row >= 3 && (x == 300 || x == 301)) begin
      return 75;
    end
    if (row >= 4 && x == 800) begin
      return -75;
    end
    return 0;
  endfunction

  int pix_rows = 0;
  int pix_row  = 0;
  int pix_beat = 0;

  always @(posedge pix_clk) begin
    if (s_pix_tvalid && s_pix_tready) begin
      if (pix_beat == ROW_BEATS - 1) begin
        pix_beat = 0;
        pix_row++;
      end else begin
        pix_beat++;
      end
    end
    if (pix_row < pix_rows) begin
      s_pix_tdata  <= #1 {8'(pixel(pix_row, 2 * pix_beat + 1)), 8'(pixel(pix_row, 2 * pix_beat))};
      s_pix_tuser  <= #1 {pix_beat == 0 && pix_row % SWATH_ROWS == 0, pix_beat == 0};
      s_pix_tlast  <= #1 pix_beat == ROW_BEATS - 1;
      s_pix_tvalid <= #1 1'b1;
    end else begin
      s_pix_tvalid <= #1 1'b0;
    end
  end

  // ==========================================================================
  // Rectangle stream
  // ==========================================================================

  function automatic logic [64:0] rectangle(input int x_min, input int x_max, input int y_min,
                                            input int y_max, input int code, input bit last);
    return {last, 8'h00, 4'(code), 16'(y_max), 16'(y_min), 10'(x_max), 10'(x_min)};
  endfunction

  logic [64:0] rects [3];
  int          rect_count = 0;
  int          rect_next  = 0;

  initial begin
    rects[0] = rectangle(0, 1023, 0, 7, 1, 1'b0);
    rects[1] = rectangle(256, 511, 2, 7, 2, 1'b0);
    rects[2] = rectangle(768, 895, 4, 7, 3, 1'b1);
  end

  always @(posedge ras_clk) begin
    if (s_rect_tvalid && s_rect_tready) begin
      rect_next++;
    end
    if (rect_next < rect_count) begin
      s_rect_tdata  <= #1 rects[rect_next][63:0];
      s_rect_tlast  <= #1 rects[rect_next][64];
      s_rect_tvalid <= #1 1'b1;
    end else begin
      s_rect_tvalid <= #1 1'b0;
    end
  end

  // ==========================================================================
  // Record stream
  // ==========================================================================

  bit rec_ready        = 1'b1;
  int received         = 0;
  int received_unknown = 0;

  always @(posedge pix_clk) begin
    if (m_rec_tvalid === 1'b1 && m_rec_tready) begin
      received++;
      if ($isunknown(m_rec_tdata)) begin
        received_unknown++;
      end
    end
    m_rec_tready <= #1 rec_ready;
  end

  // ==========================================================================
  // Outputs known after the restart
  // ==========================================================================

  // Reductions rather than $isunknown, which Icarus gets wrong on a
  // concatenation.
  bit watch   = 1'b0;
  int unknown = 0;

  always @(posedge pix_clk) begin
    if (watch && (^{s_pix_tready, m_rec_tvalid, m_rec_tlast}) === 1'bx) begin
      unknown++;
    end
  end

  always @(posedge ras_clk) begin
    if (watch && $isunknown(s_rect_tready)) begin
      unknown++;
    end
  end

  always @(posedge pclk) begin
    if (watch && (^{apb_pready, apb_pslverr, apb_irq}) === 1'bx) begin
      unknown++;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int edges;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    edges       = 0;
    rdata       = 'x;
    forever begin
      @(posedge pclk);
      edges++;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        if (apb_pslverr !== 1'b0) begin
          fail($sformatf("APB %0s of %03h answered with pslverr %b", write ? "write" : "read",
                         addr, apb_pslverr));
        end
        break;
      end
      if (edges > 8) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_access(1'b0, addr, '0, rdata);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("%0s: %03h reads %08h, expected %08h under %08h", what, addr, rdata,
                     expected, mask));
    end
  endtask

  // Poll once a microsecond
  task automatic apb_poll(input logic [11:0] addr, input logic [31:0] mask,
                          input logic [31:0] expected, input int limit_us, input string what);
    logic [31:0] rdata;
    for (int waited = 0; waited <= limit_us; waited++) begin
      apb_read(addr, rdata);
      if ((rdata & mask) === (expected & mask)) begin
        return;
      end
      #1000;
    end
    fail($sformatf("%0s: %03h still reads %08h after %0d us", what, addr, rdata, limit_us));
  endtask

  task automatic report_counters(input string when);
    logic [31:0] state;
    logic [31:0] sent;
    logic [31:0] underruns;
    logic [31:0] overflows;
    logic [31:0] stops;
    apb_read(ADDR_STATE, state);
    apb_read(ADDR_RECORDS_SENT, sent);
    apb_read(ADDR_UNDERRUNS, underruns);
    apb_read(ADDR_LABEL_OVFS, overflows);
    apb_read(ADDR_RING_STOPS, stops);
    $display("APB %0s: STATE %0d, RECORDS_SENT %0d, UNDERRUNS %0d, LABEL_OVFS %0d, RING_STOPS %08h",
             when, state, sent, underruns, overflows, stops);
  endtask

  // ==========================================================================
  // Dump
  // ==========================================================================

  // Each chain first takes a marker that must leave right behind its last
  // cell, then its own dump delayed by the difference between its length and
  // the shift, so that every chain holds its state again after the shift.
  logic [SHIFT_CYCLES-1:0] dumped [CHAINS];

  task automatic dump_state(input string observed_file);
    int observed;
    int delay;
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      fail($sformatf("cannot write %0s", observed_file));
      return;
    end

    // Entry, each step one shift_clk period after the last
    scan_en = 1'b1;
    #50;
    test_mode = 1'b1;
    #50;

    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        delay = SHIFT_CYCLES - chain_length(c);
        if (k < MARKER_BITS) begin
          scan_in[chain_in(c)] = marker(c) >> (MARKER_BITS - 1 - k);
        end else if (k >= delay) begin
          scan_in[chain_in(c)] = dumped[c][k - delay];
        end else begin
          scan_in[chain_in(c)] = 1'b0;
        end
      end
      #10;
      $fdisplay(observed, "%b", scan_out);
      for (int c = 0; c < CHAINS; c++) begin
        dumped[c][k] = scan_out[chain_out(c)];
      end
      #15;
      shift_clk = 1'b1;
      #25;
      shift_clk = 1'b0;
    end
    $fclose(observed);

    // Exit
    #50;
    test_mode = 1'b0;
    #50;
    scan_en = 1'b0;
    #50;
  endtask

  task automatic record(input string flops_file, input string srams_file);
    int handle;
    handle = $fopen(flops_file, "w");
    record_flops(handle);
    $fclose(handle);
    handle = $fopen(srams_file, "w");
    record_srams(handle);
    $fclose(handle);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string   stop;
  string   out;
  realtime commit_time;

  initial begin
    if (!$value$plusargs("stop=%s", stop) || !$value$plusargs("out=%s", out)) begin
      fail("state_dump_tb needs +stop and +out");
      $finish(0);
    end
    if (stop != "a" && stop != "b" && stop != "c") begin
      fail($sformatf("no stop point '%0s'", stop));
      $finish(0);
    end

    // Power-on reset, released in the usual order
    repeat (4) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1 pix_rst_n = 1'b1;
    ras_rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // Configuration and start
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0CA6_0100, "identity");
    apb_write(ADDR_CTRL, 32'd0);
    apb_write(ADDR_SWATH_ROWS, SWATH_ROWS);
    for (int code = 1; code <= 15; code++) begin
      apb_write(ADDR_THRESH1 + 12'(4 * (code - 1)), {16'h0000, thresholds(code)});
    end
    apb_write(ADDR_IRQ_MASK, 32'h0000_00A1);
    apb_write(ADDR_CTRL, 32'd1);
    apb_write(ADDR_COMMIT, 32'd1);
    apb_poll(ADDR_COMMIT, 32'h1, 32'h0, 5, "commit BUSY");
    apb_expect(ADDR_STATUS, 32'h80, 32'h80, "COMMIT_DONE");
    apb_write(ADDR_STATUS, 32'hFF);

    // Mask cleared, then rectangles ahead of the pixels
    apb_poll(ADDR_STATE, 32'h1, 32'h1, 50, "rasterizer end running");
    rect_count = 3;
    wait (rect_next == rect_count);
    repeat (700) @(posedge ras_clk);
    pix_rows = SWATH_ROWS;
    $display("NOTE pixels start at %0.3f us", $realtime / 1000.0);
    apb_poll(ADDR_STATE, 32'h3, 32'h3, 5, "both ends running");

    wait (pix_row == 3);
    report_counters("in row 3");

    // Records queue from row 5 on
    wait (pix_row == 5);
    rec_ready = 1'b0;
    wait (pix_row == STOP_ROW && pix_beat >= 20);
    report_counters("in row 6");

    // Stop point
    if (stop == "a") begin
      wait (pix_row == STOP_ROW && pix_beat >= 300);
    end else if (stop == "b") begin
      apb_write(ADDR_THRESH1 + 12'(4 * 14), 32'h0000_F0E0);
      apb_write(ADDR_COMMIT, 32'd1);
      commit_time = $realtime;
      #12;
    end else begin
      wait (pix_row == STOP_ROW && pix_beat >= 100);
      pix_rst_n = 1'b0;
      #1000;
    end
    func_clocks = 1'b0;
    #50;
    $display("STOP %0s at %0.3f us, row %0d beat %0d, records received %0d, m_rec_tvalid %b",
             stop, $realtime / 1000.0, pix_row, pix_beat, received, m_rec_tvalid);
    $display("PINS pix_rst_n %b, ras_rst_n %b, presetn %b", pix_rst_n, ras_rst_n, presetn);
    if (stop == "b") begin
      $display("NOTE COMMIT write ended %0.1f ns before the clocks were stopped",
               $realtime - commit_time - 50.0);
    end

    record({out, "_flops_before.txt"}, {out, "_srams_before.txt"});
    dump_state({out, "_shift.txt"});
    record({out, "_flops_after.txt"}, {out, "_srams_after.txt"});

    // Restart
    func_clocks = 1'b1;
    watch       = 1'b1;
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h0CA6_0100, "identity after the restart");
    if (stop == "c") begin
      #200;
      pix_rst_n = 1'b1;
      #200;
      if (s_pix_tready !== 1'b1) begin
        fail($sformatf("s_pix_tready is %b after pix_rst_n rose", s_pix_tready));
      end
      #3000;
      apb_expect(ADDR_STATE, 32'h3, 32'h0, "ring stopped after the pixel reset");
      apb_expect(ADDR_RING_STOPS, 32'hFFFF_0000, 32'h0001_0000, "rasterizer ring stop");
    end else begin
      if (stop == "b") begin
        apb_poll(ADDR_COMMIT, 32'h1, 32'h0, 5, "commit BUSY after the restart");
        apb_expect(ADDR_STATUS, 32'h80, 32'h80, "COMMIT_DONE after the restart");
        apb_expect(ADDR_THRESH1 + 12'(4 * 14), 32'hFFFF, 32'hF0E0, "THRESH15");
      end
      rec_ready = 1'b1;
      wait (pix_row == SWATH_ROWS);
      #3000;
      apb_expect(ADDR_RECORDS_SENT, 32'hFFFF, SWATH_RECORDS, "records sent");
      apb_expect(ADDR_UNDERRUNS, 32'hFFFF, 32'h0, "underruns");
      apb_expect(ADDR_STATE, 32'h3, 32'h3, "both ends running after the restart");
      if (received != SWATH_RECORDS || received_unknown != 0) begin
        fail($sformatf("%0d records received (%0d unknown), expected %0d", received,
                       received_unknown, SWATH_RECORDS));
      end
    end
    if (unknown != 0) begin
      fail($sformatf("%0d clock edges with an unknown output after the restart", unknown));
    end
    report_counters("after the restart");
    $display("DONE stop %0s, %0d failures, records received %0d, at %0.3f us", stop, failures,
             received, $realtime / 1000.0);
    $finish(0);
  end

endmodule
