// ============================================================================
// otisco_cag.sv : care-area gating and defect-labeling engine
// ============================================================================

module otisco_cag
  import cag_pkg::*;
(
  // difference pixels
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic [15:0] s_pix_tdata,
  input  logic [1:0]  s_pix_tuser,
  input  logic        s_pix_tlast,

  // defect records
  output logic        m_rec_tvalid,
  input  logic        m_rec_tready,
  output logic [63:0] m_rec_tdata,
  output logic        m_rec_tlast,

  // rectangles
  input  logic        ras_clk,
  input  logic        ras_rst_n,
  input  logic        s_rect_tvalid,
  output logic        s_rect_tready,
  input  logic [63:0] s_rect_tdata,
  input  logic        s_rect_tlast,

  // APB3 slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // test
  input  logic        shift_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic pix_clock;
  logic ras_clock;
  logic apb_clock;
  logic pix_reset_n;
  logic ras_reset_n;
  logic apb_reset_n;

  cag_clock_mux u_pix_clk_mux (
    .func_clk  (pix_clk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .clk       (pix_clock)
  );

  cag_clock_mux u_ras_clk_mux (
    .func_clk  (ras_clk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .clk       (ras_clock)
  );

  cag_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .clk       (apb_clock)
  );

  cag_reset_sync u_pix_rst_sync (
    .clk       (pix_clock),
    .rst_n_pin (pix_rst_n),
    .test_mode (test_mode),
    .rst_n     (pix_reset_n)
  );

  cag_reset_sync u_ras_rst_sync (
    .clk       (ras_clock),
    .rst_n_pin (ras_rst_n),
    .test_mode (test_mode),
    .rst_n     (ras_reset_n)
  );

  cag_reset_sync u_apb_rst_sync (
    .clk       (apb_clock),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  // The flow stitches the scan chains, so scan_in has no reader here.
  assign scan_out = 8'h00;

  // ==========================================================================
  // Register file and configuration crossings
  // ==========================================================================

  logic                  stage_enable;
  logic                  stage_start;
  logic [Y_BITS-1:0]     stage_swath_rows;
  logic [TABLE_BITS-1:0] stage_table;
  logic                  commit_req;
  logic                  pix_commit_ack;
  logic                  ras_commit_ack;

  logic                  pix_snap_req;
  logic                  pix_snap_ack;
  logic [6*COUNT_BITS-1:0] pix_snap_counts;
  logic                  ras_snap_req;
  logic                  ras_snap_ack;
  logic [2*COUNT_BITS-1:0] ras_snap_counts;

  logic                  pix_cfg_enable;
  logic                  pix_cfg_start;
  logic [Y_BITS-1:0]     pix_cfg_swath_rows;
  logic [TABLE_BITS-1:0] pix_cfg_table;
  logic                  pix_cfg_table_new;
  logic                  ras_cfg_enable;
  logic                  ras_cfg_start;
  logic [Y_BITS-1:0]     ras_cfg_swath_rows;

  logic                  ras_own_run;
  logic                  pix_own_run;

  cag_regs u_regs (
    .clk              (apb_clock),
    .rst_n            (apb_reset_n),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .stage_enable     (stage_enable),
    .stage_start      (stage_start),
    .stage_swath_rows (stage_swath_rows),
    .stage_table      (stage_table),
    .commit_req       (commit_req),
    .pix_commit_ack   (pix_commit_ack),
    .ras_commit_ack   (ras_commit_ack),
    .pix_snap_req     (pix_snap_req),
    .pix_snap_ack     (pix_snap_ack),
    .pix_snap_counts  (pix_snap_counts),
    .ras_snap_req     (ras_snap_req),
    .ras_snap_ack     (ras_snap_ack),
    .ras_snap_counts  (ras_snap_counts),
    .ras_run          (ras_own_run),
    .pix_run          (pix_own_run)
  );

  cag_commit_dest #(.WITH_TABLE(1'b1)) u_pix_commit (
    .clk              (pix_clock),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_ack       (pix_commit_ack),
    .stage_enable     (stage_enable),
    .stage_start      (stage_start),
    .stage_swath_rows (stage_swath_rows),
    .stage_table      (stage_table),
    .cfg_enable       (pix_cfg_enable),
    .cfg_start        (pix_cfg_start),
    .cfg_swath_rows   (pix_cfg_swath_rows),
    .cfg_table        (pix_cfg_table),
    .cfg_table_new    (pix_cfg_table_new)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cag_commit_dest #(.WITH_TABLE(1'b0)) u_ras_commit (
    .clk              (ras_clock),
    .rst_n            (ras_reset_n),
    .scan_en          (scan_en),
    .commit_req       (commit_req),
    .commit_ack       (ras_commit_ack),
    .stage_enable     (stage_enable),
    .stage_start      (stage_start),
    .stage_swath_rows (stage_swath_rows),
    .stage_table      ('0),
    .cfg_enable       (ras_cfg_enable),
    .cfg_start        (ras_cfg_start),
    .cfg_swath_rows   (ras_cfg_swath_rows),
    .cfg_table        (),
    .cfg_table_new    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Rasterizer and mask ring
  // ==========================================================================

  logic                 ras_mask_en;
  logic                 ras_mask_we;
  logic [MASK_ADDR-1:0] ras_mask_addr;
  logic [31:0]          ras_mask_wdata;
  logic [31:0]          ras_mask_rdata;
  logic [PTR_BITS-1:0]  ras_complete_gray;
  logic [PTR_BITS-1:0]  ras_release_gray;
  logic                 ras_own_alive;
  logic                 ras_own_fault;
  logic                 ras_peer_alive;
  logic                 ras_peer_run;
  logic                 ras_peer_fault;
  logic                 ras_rect_err;
  logic                 ras_ring_stop;

  logic                 pix_mask_en;
  logic [MASK_ADDR-1:0] pix_mask_addr;
  logic [31:0]          pix_mask_rdata;
  logic [PTR_BITS-1:0]  pix_complete_gray;
  logic [PTR_BITS-1:0]  pix_release_gray;
  logic                 pix_own_alive;
  logic                 pix_own_fault;
  logic                 pix_peer_alive;
  logic                 pix_peer_run;
  logic                 pix_peer_fault;

  cag_raster u_raster (
    .clk            (ras_clock),
    .rst_n          (ras_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .s_rect_tvalid  (s_rect_tvalid),
    .s_rect_tready  (s_rect_tready),
    .s_rect_tdata   (s_rect_tdata),
    .s_rect_tlast   (s_rect_tlast),
    .cfg_enable     (ras_cfg_enable),
    .cfg_start      (ras_cfg_start),
    .cfg_swath_rows (ras_cfg_swath_rows),
    .mask_en        (ras_mask_en),
    .mask_we        (ras_mask_we),
    .mask_addr      (ras_mask_addr),
    .mask_wdata     (ras_mask_wdata),
    .mask_rdata     (ras_mask_rdata),
    .complete_gray  (ras_complete_gray),
    .release_gray   (ras_release_gray),
    .peer_alive     (ras_peer_alive),
    .peer_run       (ras_peer_run),
    .peer_fault     (ras_peer_fault),
    .own_alive      (ras_own_alive),
    .own_run        (ras_own_run),
    .own_fault      (ras_own_fault),
    .ev_rect_err    (ras_rect_err),
    .ev_ring_stop   (ras_ring_stop)
  );

  cag_mask_ring u_mask_ring (
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .ras_clk           (ras_clock),
    .ras_rst_n         (ras_reset_n),
    .ras_en            (ras_mask_en),
    .ras_we            (ras_mask_we),
    .ras_addr          (ras_mask_addr),
    .ras_wdata         (ras_mask_wdata),
    .ras_rdata         (ras_mask_rdata),
    .ras_complete_gray (ras_complete_gray),
    .ras_release_gray  (ras_release_gray),
    .ras_alive         (ras_own_alive),
    .ras_run           (ras_own_run),
    .ras_fault         (ras_own_fault),
    .ras_peer_alive    (ras_peer_alive),
    .ras_peer_run      (ras_peer_run),
    .ras_peer_fault    (ras_peer_fault),
    .pix_clk           (pix_clock),
    .pix_rst_n         (pix_reset_n),
    .pix_en            (pix_mask_en),
    .pix_addr          (pix_mask_addr),
    .pix_rdata         (pix_mask_rdata),
    .pix_release_gray  (pix_release_gray),
    .pix_complete_gray (pix_complete_gray),
    .pix_alive         (pix_own_alive),
    .pix_run           (pix_own_run),
    .pix_fault         (pix_own_fault),
    .pix_peer_alive    (pix_peer_alive),
    .pix_peer_run      (pix_peer_run),
    .pix_peer_fault    (pix_peer_fault)
  );

  // ==========================================================================
  // Gate, labeler and record FIFO
  // ==========================================================================

  logic              lb_valid;
  logic [1:0]        lb_defect;
  logic [7:0]        lb_mag0;
  logic [7:0]        lb_mag1;
  logic [8:0]        lb_x;
  logic [Y_BITS-1:0] lb_y;
  logic              lb_row_first;
  logic              lb_row_last;
  logic              lb_swath_first;
  logic              lb_swath_last;
  logic              lb_swath_cut;

  logic              rec_valid;
  logic [63:0]       rec_data;
  logic              rec_space;

  logic              pix_underrun;
  logic              pix_frame_err;
  logic              pix_ring_stop;
  logic              pix_rec_drop;
  logic [1:0]        pix_label_ovf;
  logic              pix_rec_sent;

  cag_gate u_gate (
    .clk            (pix_clock),
    .rst_n          (pix_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .cfg_enable     (pix_cfg_enable),
    .cfg_start      (pix_cfg_start),
    .cfg_swath_rows (pix_cfg_swath_rows),
    .cfg_table      (pix_cfg_table),
    .cfg_table_new  (pix_cfg_table_new),
    .mask_rd_en     (pix_mask_en),
    .mask_rd_addr   (pix_mask_addr),
    .mask_rd_data   (pix_mask_rdata),
    .complete_gray  (pix_complete_gray),
    .release_gray   (pix_release_gray),
    .peer_alive     (pix_peer_alive),
    .peer_run       (pix_peer_run),
    .peer_fault     (pix_peer_fault),
    .own_alive      (pix_own_alive),
    .own_run        (pix_own_run),
    .own_fault      (pix_own_fault),
    .lb_valid       (lb_valid),
    .lb_defect      (lb_defect),
    .lb_mag0        (lb_mag0),
    .lb_mag1        (lb_mag1),
    .lb_x           (lb_x),
    .lb_y           (lb_y),
    .lb_row_first   (lb_row_first),
    .lb_row_last    (lb_row_last),
    .lb_swath_first (lb_swath_first),
    .lb_swath_last  (lb_swath_last),
    .lb_swath_cut   (lb_swath_cut),
    .ev_underrun    (pix_underrun),
    .ev_frame_err   (pix_frame_err),
    .ev_ring_stop   (pix_ring_stop)
  );

  cag_labeler u_labeler (
    .clk            (pix_clock),
    .rst_n          (pix_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .lb_valid       (lb_valid),
    .lb_defect      (lb_defect),
    .lb_mag0        (lb_mag0),
    .lb_mag1        (lb_mag1),
    .lb_x           (lb_x),
    .lb_y           (lb_y),
    .lb_row_first   (lb_row_first),
    .lb_row_last    (lb_row_last),
    .lb_swath_first (lb_swath_first),
    .lb_swath_last  (lb_swath_last),
    .lb_swath_cut   (lb_swath_cut),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_space      (rec_space),
    .ev_rec_drop    (pix_rec_drop),
    .ev_label_ovf   (pix_label_ovf)
  );

  cag_record_fifo u_record_fifo (
    .clk          (pix_clock),
    .rst_n        (pix_reset_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .in_valid     (rec_valid),
    .in_data      (rec_data),
    .in_space     (rec_space),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .ev_rec_sent  (pix_rec_sent)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Bank order: records sent, dropped, underruns, label overflows, ring
  // stops, frame errors in the pixel domain, rectangle errors and ring stops
  // in the rasterizer domain.
  logic [5:0][1:0] pix_events;
  logic [1:0][1:0] ras_events;

  assign pix_events = {{1'b0, pix_frame_err},
                       {1'b0, pix_ring_stop},
                       pix_label_ovf,
                       {1'b0, pix_underrun},
                       {1'b0, pix_rec_drop},
                       {1'b0, pix_rec_sent}};

  assign ras_events = {{1'b0, ras_ring_stop},
                       {1'b0, ras_rect_err}};

  cag_event_counters #(.COUNTERS(6)) u_pix_counters (
    .clk         (pix_clock),
    .rst_n       (pix_reset_n),
    .scan_en     (scan_en),
    .increment   (pix_events),
    .snap_req    (pix_snap_req),
    .snap_ack    (pix_snap_ack),
    .snap_counts (pix_snap_counts)
  );

  cag_event_counters #(.COUNTERS(2)) u_ras_counters (
    .clk         (ras_clock),
    .rst_n       (ras_reset_n),
    .scan_en     (scan_en),
    .increment   (ras_events),
    .snap_req    (ras_snap_req),
    .snap_ack    (ras_snap_ack),
    .snap_counts (ras_snap_counts)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // A bank may load only while the APB side holds a fallen acknowledge in
  // both synchronizer stages, so that no capture can be under way.
  pix_snapshot_bank_steady: assert property (@(posedge pix_clock) disable iff (test_mode)
    !u_pix_counters.take || !(u_regs.u_ack_sync.stage1[1] || u_regs.u_ack_sync.stage2[1]));

  ras_snapshot_bank_steady: assert property (@(posedge ras_clock) disable iff (test_mode)
    !u_ras_counters.take || !(u_regs.u_ack_sync.stage1[0] || u_regs.u_ack_sync.stage2[0]));
`endif

endmodule
