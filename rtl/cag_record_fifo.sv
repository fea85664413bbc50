// ============================================================================
// cag_record_fifo.sv : 128-record SRAM FIFO onto the record stream
// ============================================================================

module cag_record_fifo
  import cag_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // records from the labeler
  input  logic                  in_valid,
  input  logic [63:0]           in_data,
  output logic                  in_space,

  // record stream
  output logic                  m_rec_tvalid,
  input  logic                  m_rec_tready,
  output logic [63:0]           m_rec_tdata,
  output logic                  m_rec_tlast,

  // events
  output logic                  ev_rec_sent
);

  localparam int RECORDS = 128;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // A record counts from its acceptance until the stream takes it, so the
  // SRAM slot of a record is never rewritten while any copy of it is inside.
  logic       accept;
  logic       take;
  logic [7:0] used;
  logic [7:0] used_next;

  assign accept    = in_valid & in_space;
  assign take      = m_rec_tvalid & m_rec_tready;
  assign used_next = used + {7'd0, accept} - {7'd0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used        <= '0;
      in_space    <= 1'b0;
      ev_rec_sent <= 1'b0;
    end else begin
      used        <= used_next;
      in_space    <= used_next < 8'(RECORDS);
      ev_rec_sent <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // Low word in the cycle of acceptance, high word in the next one
  logic [6:0]  write_slot;
  logic        write_high;
  logic [31:0] high_word;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_high <= 1'b0;
    end else begin
      write_high <= accept;
      if (write_high) begin
        write_slot <= write_slot + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      high_word <= in_data[63:32];
    end
  end

  assign write_enable = accept | write_high;
  assign write_addr   = {write_slot, write_high};
  assign write_data   = write_high ? high_word : in_data[31:0];

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // A record may be read once its high word has been presented. Reads start
  // from registered state only, so m_rec_tready reaches no macro pin: a
  // record is started while fewer than three are in flight, queued or on the
  // stream, which still sends one record every two cycles. Equal slots mean
  // empty: 128 unread records would need all 128 counted ones in the SRAM with
  // the output places free, and a read starts before that.
  logic [6:0]  read_slot;
  logic        read_high;
  logic        read_start;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic [1:0]  in_flight;
  logic [1:0]  queued;
  logic [2:0]  claimed;
  logic        word_low1;
  logic        word_high1;
  logic        word_low2;
  logic        word_high2;

  assign claimed    = {1'b0, in_flight} + {1'b0, queued} + {2'b0, m_rec_tvalid};
  assign read_start = (read_slot != write_slot) & ~read_high & (claimed < 3'd3);

  assign read_enable = read_start | read_high;

  // A low word runs one stage ahead of its high word
  assign word_low1   = read_high;
  assign word_low2   = word_high1;
  assign read_addr   = {read_slot, read_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= '0;
      read_high  <= 1'b0;
      word_high1 <= 1'b0;
      word_high2 <= 1'b0;
      in_flight  <= '0;
    end else begin
      read_high  <= read_start;
      if (read_high) begin
        read_slot <= read_slot + 7'd1;
      end
      word_high1 <= read_high;
      word_high2 <= word_high1;
      in_flight  <= in_flight + {1'b0, read_start} - {1'b0, word_high2};
    end
  end

  cag_sram_256x32 u_fifo_ram (
    .test_mode (test_mode),
    .clk0      (clk),
    .en0       (write_enable),
    .we0       (write_enable),
    .wmask0    (4'hF),
    .addr0     (write_addr),
    .wdata0    (write_data),
    .rdata0    (),
    .clk1      (clk),
    .en1       (read_enable),
    .addr1     (read_addr),
    .rdata1    (read_data)
  );

  // Each word captured straight from the macro; the low word waits one cycle
  // for the high one.
  logic        capture_clk;
  logic        low_clk;
  logic [31:0] captured;
  logic [31:0] low_word;

  cag_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (word_low1 | word_high1),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  cag_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (word_low2),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= read_data;
  end

  always_ff @(posedge low_clk) begin
    low_word <= captured;
  end

  // --------------------------------------------------------------------------
  // Output register and queue
  // --------------------------------------------------------------------------

  // A record arrives when its high word is captured. It goes straight onto
  // the stream when the output register is empty and nothing is queued. The
  // register loads only when empty, so a taken record leaves a one-cycle gap
  // and records never leave on consecutive cycles.
  logic        arrive;
  logic [63:0] arrived;
  logic        out_free;
  logic        pop;
  logic        push;
  logic        push_slot;
  logic [63:0] queue [2];

  assign arrive    = word_high2;
  assign arrived   = {captured, low_word};
  assign out_free  = ~m_rec_tvalid;
  assign pop       = out_free & (queued != 2'd0);
  assign push      = arrive & ~(out_free & (queued == 2'd0));
  assign push_slot = queued[0] ^ pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_rec_tvalid <= 1'b0;
      queued       <= '0;
    end else begin
      if (take) begin
        m_rec_tvalid <= 1'b0;
      end else if (out_free) begin
        m_rec_tvalid <= (queued != 2'd0) | arrive;
      end
      queued <= queued + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (queued != 2'd0 || arrive)) begin
      m_rec_tdata <= (queued != 2'd0) ? queue[0] : arrived;
    end
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      queue[push_slot] <= arrived;
    end
  end

  assign m_rec_tlast = 1'b1;

`ifndef SYNTHESIS
  input_paced: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(in_valid && write_high));
  input_has_space: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !in_valid || in_space);
  fifo_ports_apart: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(read_enable && write_enable && read_addr == write_addr));
  output_places: assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    !(push && !pop && queued == 2'd2));
`endif

endmodule
