// ============================================================================
// cag_mask_ring.sv : four mask SRAMs and the ring pointer crossings
// ============================================================================

module cag_mask_ring
  import cag_pkg::*;
(
  input  logic                  test_mode,
  input  logic                  scan_en,

  // rasterizer side
  input  logic                  ras_clk,
  input  logic                  ras_rst_n,
  input  logic                  ras_en,
  input  logic                  ras_we,
  input  logic [MASK_ADDR-1:0]  ras_addr,
  input  logic [31:0]           ras_wdata,
  output logic [31:0]           ras_rdata,
  input  logic [PTR_BITS-1:0]   ras_complete_gray,
  output logic [PTR_BITS-1:0]   ras_release_gray,
  input  logic                  ras_alive,
  input  logic                  ras_run,
  input  logic                  ras_fault,
  output logic                  ras_peer_alive,
  output logic                  ras_peer_run,
  output logic                  ras_peer_fault,

  // pixel side
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic                  pix_en,
  input  logic [MASK_ADDR-1:0]  pix_addr,
  output logic [31:0]           pix_rdata,
  input  logic [PTR_BITS-1:0]   pix_release_gray,
  output logic [PTR_BITS-1:0]   pix_complete_gray,
  input  logic                  pix_alive,
  input  logic                  pix_run,
  input  logic                  pix_fault,
  output logic                  pix_peer_alive,
  output logic                  pix_peer_run,
  output logic                  pix_peer_fault
);

  // ==========================================================================
  // Macro selects
  // ==========================================================================

  logic [3:0]  ras_select;
  logic [3:0]  pix_select;
  logic [31:0] ras_dout [4];
  logic [31:0] pix_dout [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ras_select[m] = ras_en & (ras_addr[MASK_ADDR-1 -: 2] == 2'(m));
      pix_select[m] = pix_en & (pix_addr[MASK_ADDR-1 -: 2] == 2'(m));
    end
  end

  // ==========================================================================
  // Mask SRAMs
  // ==========================================================================

  cag_sram_512x32 u_mask0 (
    .test_mode (test_mode),
    .clk0      (ras_clk),
    .en0       (ras_select[0]),
    .we0       (ras_we),
    .wmask0    (4'hf),
    .addr0     (ras_addr[8:0]),
    .wdata0    (ras_wdata),
    .rdata0    (ras_dout[0]),
    .clk1      (pix_clk),
    .en1       (pix_select[0]),
    .addr1     (pix_addr[8:0]),
    .rdata1    (pix_dout[0])
  );

  cag_sram_512x32 u_mask1 (
    .test_mode (test_mode),
    .clk0      (ras_clk),
    .en0       (ras_select[1]),
    .we0       (ras_we),
    .wmask0    (4'hf),
    .addr0     (ras_addr[8:0]),
    .wdata0    (ras_wdata),
    .rdata0    (ras_dout[1]),
    .clk1      (pix_clk),
    .en1       (pix_select[1]),
    .addr1     (pix_addr[8:0]),
    .rdata1    (pix_dout[1])
  );

  cag_sram_512x32 u_mask2 (
    .test_mode (test_mode),
    .clk0      (ras_clk),
    .en0       (ras_select[2]),
    .we0       (ras_we),
    .wmask0    (4'hf),
    .addr0     (ras_addr[8:0]),
    .wdata0    (ras_wdata),
    .rdata0    (ras_dout[2]),
    .clk1      (pix_clk),
    .en1       (pix_select[2]),
    .addr1     (pix_addr[8:0]),
    .rdata1    (pix_dout[2])
  );

  cag_sram_512x32 u_mask3 (
    .test_mode (test_mode),
    .clk0      (ras_clk),
    .en0       (ras_select[3]),
    .we0       (ras_we),
    .wmask0    (4'hf),
    .addr0     (ras_addr[8:0]),
    .wdata0    (ras_wdata),
    .rdata0    (ras_dout[3]),
    .clk1      (pix_clk),
    .en1       (pix_select[3]),
    .addr1     (pix_addr[8:0]),
    .rdata1    (pix_dout[3])
  );

  // ==========================================================================
  // Port 0 read registers
  // ==========================================================================

  // Read data is valid only from the falling edge to just after the next
  // rising edge, so each macro gets its own bank loaded at that rising edge.
  logic [3:0]  ras_read_pending;
  logic [1:0]  ras_read_macro;
  logic [3:0]  ras_bank_clk;
  logic [31:0] ras_bank [4];

  always_ff @(posedge ras_clk or negedge ras_rst_n) begin
    if (!ras_rst_n) begin
      ras_read_pending <= '0;
      ras_read_macro   <= '0;
    end else begin
      ras_read_pending <= ras_select & {4{~ras_we}};
      if (|ras_read_pending) begin
        ras_read_macro <= {ras_read_pending[3] | ras_read_pending[2],
                           ras_read_pending[3] | ras_read_pending[1]};
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_ras_bank
    cag_clock_gate u_gate (
      .clk     (ras_clk),
      .enable  (ras_read_pending[m]),
      .scan_en (scan_en),
      .gclk    (ras_bank_clk[m])
    );

    logic [31:0] data;

    always_ff @(posedge ras_bank_clk[m]) begin
      data <= ras_dout[m];
    end

    assign ras_bank[m] = data;
  end

  assign ras_rdata = ras_bank[ras_read_macro];

  // ==========================================================================
  // Port 1 read registers
  // ==========================================================================

  logic [3:0]  pix_read_pending;
  logic [1:0]  pix_read_macro;
  logic [3:0]  pix_bank_clk;
  logic [31:0] pix_bank [4];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_read_pending <= '0;
      pix_read_macro   <= '0;
    end else begin
      pix_read_pending <= pix_select;
      if (|pix_read_pending) begin
        pix_read_macro <= {pix_read_pending[3] | pix_read_pending[2],
                           pix_read_pending[3] | pix_read_pending[1]};
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_pix_bank
    cag_clock_gate u_gate (
      .clk     (pix_clk),
      .enable  (pix_read_pending[m]),
      .scan_en (scan_en),
      .gclk    (pix_bank_clk[m])
    );

    logic [31:0] data;

    always_ff @(posedge pix_bank_clk[m]) begin
      data <= pix_dout[m];
    end

    assign pix_bank[m] = data;
  end

  assign pix_rdata = pix_bank[pix_read_macro];

  // ==========================================================================
  // Pointer and state crossings
  // ==========================================================================

  cag_sync #(.WIDTH(PTR_BITS)) u_complete_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (ras_complete_gray),
    .q     (pix_complete_gray)
  );

  cag_sync #(.WIDTH(PTR_BITS)) u_release_sync (
    .clk   (ras_clk),
    .rst_n (ras_rst_n),
    .d     (pix_release_gray),
    .q     (ras_release_gray)
  );

  cag_sync #(.WIDTH(3)) u_ras_state_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     ({ras_fault, ras_run, ras_alive}),
    .q     ({pix_peer_fault, pix_peer_run, pix_peer_alive})
  );

  cag_sync #(.WIDTH(3)) u_pix_state_sync (
    .clk   (ras_clk),
    .rst_n (ras_rst_n),
    .d     ({pix_fault, pix_run, pix_alive}),
    .q     ({ras_peer_fault, ras_peer_run, ras_peer_alive})
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The ring pointers keep the writer and the reader in different cell rows.
  // The port 0 signals are sampled on pix_clk here, as the macro model does.
  // Each macro's own selects are compared, so a read that the select logic
  // adds in another macro is seen too.
  mask_word_exclusive: assert property (@(posedge pix_clk) disable iff (test_mode)
    !(|(pix_select & ras_select) && ras_we && (pix_addr[8:0] == ras_addr[8:0])));

endmodule
