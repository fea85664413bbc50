// ============================================================================
// cag_regs.sv : APB3 register file, commit and counter snapshots
// ============================================================================

module cag_regs
  import cag_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // APB3 slave
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                     apb_paddr,
  input  logic [31:0]                     apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,
  output logic                            apb_irq,

  // staging registers
  output logic                            stage_enable,
  output logic                            stage_start,
  output logic [Y_BITS-1:0]               stage_swath_rows,
  output logic [TABLE_BITS-1:0]           stage_table,

  // commit handshake
  output logic                            commit_req,
  input  logic                            pix_commit_ack,
  input  logic                            ras_commit_ack,

  // counter snapshots
  output logic                            pix_snap_req,
  input  logic                            pix_snap_ack,
  input  logic [6*COUNT_BITS-1:0]         pix_snap_counts,
  output logic                            ras_snap_req,
  input  logic                            ras_snap_ack,
  input  logic [2*COUNT_BITS-1:0]         ras_snap_counts,

  // run levels of the ring ends
  input  logic                            ras_run,
  input  logic                            pix_run
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] BLOCK_ID = 32'h0CA6_0100;

  // Word offsets, byte address bits 6:2
  localparam logic [4:0] ADDR_ID           = 5'h00;
  localparam logic [4:0] ADDR_CTRL         = 5'h01;
  localparam logic [4:0] ADDR_SWATH_ROWS   = 5'h02;
  localparam logic [4:0] ADDR_COMMIT       = 5'h03;
  localparam logic [4:0] ADDR_STATUS       = 5'h04;
  localparam logic [4:0] ADDR_IRQ_MASK     = 5'h05;
  localparam logic [4:0] ADDR_STATE        = 5'h06;
  localparam logic [4:0] ADDR_RECORDS_SENT = 5'h08;
  localparam logic [4:0] ADDR_RECORDS_DROP = 5'h09;
  localparam logic [4:0] ADDR_UNDERRUNS    = 5'h0A;
  localparam logic [4:0] ADDR_LABEL_OVFS   = 5'h0B;
  localparam logic [4:0] ADDR_RECT_ERRS    = 5'h0C;
  localparam logic [4:0] ADDR_RING_STOPS   = 5'h0D;
  localparam logic [4:0] ADDR_FRAME_ERRS   = 5'h0E;
  localparam logic [4:0] ADDR_THRESH1      = 5'h11;

  // Counter order in the pixel and rasterizer snapshot banks
  localparam int PIX_SENT      = 0;
  localparam int PIX_DROP      = 1;
  localparam int PIX_UNDERRUN  = 2;
  localparam int PIX_LABEL_OVF = 3;
  localparam int PIX_RING_STOP = 4;
  localparam int PIX_FRAME_ERR = 5;
  localparam int RAS_RECT_ERR  = 0;
  localparam int RAS_RING_STOP = 1;

  // STATUS bits
  localparam int STATUS_SENT        = 0;
  localparam int STATUS_DROP        = 1;
  localparam int STATUS_UNDERRUN    = 2;
  localparam int STATUS_LABEL_OVF   = 3;
  localparam int STATUS_RECT_ERR    = 4;
  localparam int STATUS_RING_STOP   = 5;
  localparam int STATUS_FRAME_ERR   = 6;
  localparam int STATUS_COMMIT_DONE = 7;

  // ==========================================================================
  // Levels from the other domains
  // ==========================================================================

  logic pix_commit_acked;
  logic ras_commit_acked;
  logic pix_snap_acked;
  logic ras_snap_acked;
  logic pix_running;
  logic ras_running;

  // The acknowledge synchronizers are not reset, so that they keep tracking
  // the far side through presetn and a handshake abandoned by it is seen.
  cag_sync #(.WIDTH(4)) u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({pix_commit_ack, ras_commit_ack, pix_snap_ack, ras_snap_ack}),
    .q     ({pix_commit_acked, ras_commit_acked, pix_snap_acked, ras_snap_acked})
  );

  cag_sync #(.WIDTH(2)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pix_run, ras_run}),
    .q     ({pix_running, ras_running})
  );

  // A snapshot request is first raised two cycles after presetn, once an
  // acknowledge pulse left over from before the reset has passed.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // ==========================================================================
  // APB decode
  // ==========================================================================

  // A transfer is decoded in its setup phase and answered from flops in its
  // access phase. A setup phase lost to reset is decoded in the first access
  // cycle instead, which then takes one wait state.
  logic        decode;
  logic [4:0]  index;
  logic        mapped;
  logic        writable;
  logic        guarded;
  logic        swath_write;
  logic        decode_error;
  logic [31:0] read_value;
  logic [4:0]  index_q;
  logic        commit_busy;
  logic [7:0]  status;
  logic [7:0]  irq_mask;

  logic [PIX_FRAME_ERR:PIX_SENT][COUNT_BITS-1:0] pix_count;
  logic [RAS_RING_STOP:RAS_RECT_ERR][COUNT_BITS-1:0] ras_count;
  logic [15:0][15:0] thresh_words;

  assign decode       = apb_psel & ~apb_pready;
  assign index        = apb_paddr[6:2];
  assign thresh_words = {stage_table, 16'h0000};

  always_comb begin
    read_value  = '0;
    mapped      = 1'b1;
    writable    = 1'b0;
    guarded     = 1'b0;
    swath_write = 1'b0;
    case (index)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_value[0] = stage_enable;
        writable      = 1'b1;
        guarded       = 1'b1;
      end
      ADDR_SWATH_ROWS: begin
        read_value[Y_BITS-1:0] = stage_swath_rows;
        writable               = 1'b1;
        guarded                = 1'b1;
        swath_write            = 1'b1;
      end
      ADDR_COMMIT: begin
        read_value[0] = commit_busy;
        writable      = 1'b1;
        guarded       = 1'b1;
      end
      ADDR_STATUS: begin
        read_value[7:0] = status;
        writable        = 1'b1;
      end
      ADDR_IRQ_MASK: begin
        read_value[7:0] = irq_mask;
        writable        = 1'b1;
      end
      ADDR_STATE: begin
        read_value[1:0] = {pix_running, ras_running};
      end
      ADDR_RECORDS_SENT: begin
        read_value[COUNT_BITS-1:0] = pix_count[PIX_SENT];
      end
      ADDR_RECORDS_DROP: begin
        read_value[COUNT_BITS-1:0] = pix_count[PIX_DROP];
      end
      ADDR_UNDERRUNS: begin
        read_value[COUNT_BITS-1:0] = pix_count[PIX_UNDERRUN];
      end
      ADDR_LABEL_OVFS: begin
        read_value[COUNT_BITS-1:0] = pix_count[PIX_LABEL_OVF];
      end
      ADDR_RECT_ERRS: begin
        read_value[COUNT_BITS-1:0] = ras_count[RAS_RECT_ERR];
      end
      ADDR_RING_STOPS: begin
        read_value = {ras_count[RAS_RING_STOP], pix_count[PIX_RING_STOP]};
      end
      ADDR_FRAME_ERRS: begin
        read_value[COUNT_BITS-1:0] = pix_count[PIX_FRAME_ERR];
      end
      default: begin
        if (index >= ADDR_THRESH1) begin
          read_value[15:0] = thresh_words[index[3:0]];
          writable         = 1'b1;
          guarded          = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
    if (apb_paddr[11:7] != 5'd0) begin
      mapped = 1'b0;
    end
  end

  assign decode_error = ~mapped
                      | (apb_pwrite & ~writable)
                      | (apb_pwrite & guarded & commit_busy)
                      | (apb_pwrite & swath_write & apb_pwdata[0])
                      | (apb_pwrite & swath_write & (apb_pwdata[Y_BITS-1:0] == '0))
                      | (apb_pwrite & swath_write & stage_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= decode;
      apb_pslverr <= decode & decode_error;
      if (decode) begin
        apb_prdata <= (mapped & ~apb_pwrite) ? read_value : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      index_q <= index;
    end
  end

  // ==========================================================================
  // Write strobes
  // ==========================================================================

  logic        write_access;
  logic        write_ctrl;
  logic        write_swath_rows;
  logic        write_commit;
  logic        write_status;
  logic        write_irq_mask;
  logic [15:1] write_thresh;

  assign write_access     = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;
  assign write_ctrl       = write_access & (index_q == ADDR_CTRL);
  assign write_swath_rows = write_access & (index_q == ADDR_SWATH_ROWS);
  assign write_commit     = write_access & (index_q == ADDR_COMMIT) & apb_pwdata[0];
  assign write_status     = write_access & (index_q == ADDR_STATUS);
  assign write_irq_mask   = write_access & (index_q == ADDR_IRQ_MASK);

  for (genvar c = 1; c < 16; c++) begin : g_write_thresh
    assign write_thresh[c] = write_access & (index_q == ADDR_THRESH1 + 5'(c - 1));
  end

  // ==========================================================================
  // Staging registers
  // ==========================================================================

  // Not reset, so that a commit request rising after presetn still carries
  // the values software wrote.
  always_ff @(posedge clk) begin
    if (write_ctrl) begin
      stage_enable <= apb_pwdata[0];
    end
  end

  logic swath_clk;

  cag_clock_gate u_swath_gate (
    .clk     (clk),
    .enable  (write_swath_rows),
    .scan_en (scan_en),
    .gclk    (swath_clk)
  );

  always_ff @(posedge swath_clk) begin
    stage_swath_rows <= apb_pwdata[Y_BITS-1:0];
  end

  for (genvar c = 1; c < 16; c++) begin : g_thresh

    logic        thresh_clk;
    logic [15:0] thresh;

    cag_clock_gate u_thresh_gate (
      .clk     (clk),
      .enable  (write_thresh[c]),
      .scan_en (scan_en),
      .gclk    (thresh_clk)
    );

    always_ff @(posedge thresh_clk) begin
      thresh <= apb_pwdata[15:0];
    end

    assign stage_table[16*c-1 -: 16] = thresh;

  end

  // ==========================================================================
  // Commit handshake
  // ==========================================================================

  // The request rises on a COMMIT write and falls once both acknowledges are
  // up. BUSY holds until both have fallen again, and after presetn it holds
  // while either acknowledge of an abandoned commit is still up.
  logic both_acked;
  logic both_clear;
  logic commit_wait;
  logic commit_done;

  assign both_acked = pix_commit_acked & ras_commit_acked;
  assign both_clear = ~pix_commit_acked & ~ras_commit_acked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req  <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      commit_req  <= write_commit | (commit_req & ~both_acked);
      commit_wait <= (commit_req & both_acked) | (commit_wait & ~both_clear);
    end
  end

  assign commit_busy = commit_req | ~both_clear;
  assign commit_done = commit_wait & both_clear;

  // Start request
  // A commit asks a stopped end to start only when it raises the committed
  // ENABLE, so that a commit made for another purpose never restarts a
  // stopped ring. The request bit is staged like the values it goes with:
  // not reset, so that a destination that takes a commit abandoned by
  // presetn takes its start request too. The committed ENABLE is reset, so
  // that the commit repeated after presetn carries a start request again.
  logic committed_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_enable <= 1'b0;
    end else if (write_commit) begin
      committed_enable <= stage_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_commit) begin
      stage_start <= stage_enable & ~committed_enable;
    end
  end

  // ==========================================================================
  // Counter snapshots
  // ==========================================================================

  // Each bank is requested again as soon as its acknowledge has fallen, and
  // taken while the far side holds it behind a raised acknowledge.
  logic pix_capture;
  logic ras_capture;
  logic pix_primed;
  logic ras_primed;
  logic pix_count_clk;
  logic ras_count_clk;

  assign pix_capture = pix_snap_req & pix_snap_acked;
  assign ras_capture = ras_snap_req & ras_snap_acked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_snap_req <= 1'b0;
      ras_snap_req <= 1'b0;
      pix_primed   <= 1'b0;
      ras_primed   <= 1'b0;
    end else begin
      pix_snap_req <= ~pix_snap_acked & (pix_snap_req | settled);
      ras_snap_req <= ~ras_snap_acked & (ras_snap_req | settled);
      pix_primed   <= pix_primed | pix_capture;
      ras_primed   <= ras_primed | ras_capture;
    end
  end

  // Both gates are also open during reset, so that a simulation that starts
  // with the reset already low still clears the copies on a clock edge.
  cag_clock_gate u_pix_count_gate (
    .clk     (clk),
    .enable  (pix_capture | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pix_count_clk)
  );

  cag_clock_gate u_ras_count_gate (
    .clk     (clk),
    .enable  (ras_capture | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ras_count_clk)
  );

  always_ff @(posedge pix_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_count <= '0;
    end else begin
      pix_count <= pix_snap_counts;
    end
  end

  always_ff @(posedge ras_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ras_count <= '0;
    end else begin
      ras_count <= ras_snap_counts;
    end
  end

  // Change flags, against the previous capture
  logic [PIX_FRAME_ERR:PIX_SENT][COUNT_BITS-1:0] pix_fresh;
  logic [RAS_RING_STOP:RAS_RECT_ERR][COUNT_BITS-1:0] ras_fresh;
  logic [PIX_FRAME_ERR:PIX_SENT] pix_changed;
  logic [RAS_RING_STOP:RAS_RECT_ERR] ras_changed;

  assign pix_fresh = pix_snap_counts;
  assign ras_fresh = ras_snap_counts;

  for (genvar i = PIX_SENT; i <= PIX_FRAME_ERR; i++) begin : g_pix_changed
    assign pix_changed[i] = pix_capture & pix_primed & (pix_fresh[i] != pix_count[i]);
  end

  for (genvar i = RAS_RECT_ERR; i <= RAS_RING_STOP; i++) begin : g_ras_changed
    assign ras_changed[i] = ras_capture & ras_primed & (ras_fresh[i] != ras_count[i]);
  end

  // ==========================================================================
  // STATUS, IRQ_MASK and interrupt
  // ==========================================================================

  logic [7:0] status_set;
  logic [7:0] status_clear;

  assign status_set[STATUS_SENT]        = pix_changed[PIX_SENT];
  assign status_set[STATUS_DROP]        = pix_changed[PIX_DROP];
  assign status_set[STATUS_UNDERRUN]    = pix_changed[PIX_UNDERRUN];
  assign status_set[STATUS_LABEL_OVF]   = pix_changed[PIX_LABEL_OVF];
  assign status_set[STATUS_RECT_ERR]    = ras_changed[RAS_RECT_ERR];
  assign status_set[STATUS_RING_STOP]   = pix_changed[PIX_RING_STOP] | ras_changed[RAS_RING_STOP];
  assign status_set[STATUS_FRAME_ERR]   = pix_changed[PIX_FRAME_ERR];
  assign status_set[STATUS_COMMIT_DONE] = commit_done;

  assign status_clear = write_status ? apb_pwdata[7:0] : 8'h00;

  // A bit that is set and written with 1 in one cycle stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status   <= 8'h00;
      irq_mask <= 8'h00;
      apb_irq  <= 1'b0;
    end else begin
      status  <= (status & ~status_clear) | status_set;
      apb_irq <= |(status & irq_mask);
      if (write_irq_mask) begin
        irq_mask <= apb_pwdata[7:0];
      end
    end
  end

endmodule
