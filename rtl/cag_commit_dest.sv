// ============================================================================
// cag_commit_dest.sv : committed configuration in one destination domain
// ============================================================================

module cag_commit_dest
  import cag_pkg::*;
#(
  parameter bit WITH_TABLE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // commit handshake
  input  logic                  commit_req,
  output logic                  commit_ack,

  // staging registers, held while the request is up
  input  logic                  stage_enable,
  input  logic                  stage_start,
  input  logic [Y_BITS-1:0]     stage_swath_rows,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TABLE_BITS-1:0] stage_table,
  /* verilator lint_on UNUSEDSIGNAL */

  // committed configuration
  output logic                  cfg_enable,
  output logic                  cfg_start,
  output logic [Y_BITS-1:0]     cfg_swath_rows,
  output logic [TABLE_BITS-1:0] cfg_table,
  output logic                  cfg_table_new
);

  // ==========================================================================
  // Request synchronizer and acknowledge
  // ==========================================================================

  logic request;
  logic take;
  logic capture_clk;

  cag_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (request)
  );

  // The acknowledge follows the synchronized request one cycle later, so the
  // cycle in which they differ on a rise is the single capture cycle.
  assign take = request & ~commit_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= request;
    end
  end

  // ==========================================================================
  // Committed copies
  // ==========================================================================

  // The gate is also open during reset, so that a simulation that starts
  // with the reset already low still loads the reset values on a clock edge.
  cag_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (take | ~rst_n),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_swath_rows <= Y_BITS'(2);
    end else begin
      cfg_enable     <= stage_enable;
      cfg_swath_rows <= stage_swath_rows;
    end
  end

  // Start pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_start <= 1'b0;
    end else begin
      cfg_start <= take & stage_start;
    end
  end

  // ==========================================================================
  // Threshold table
  // ==========================================================================

  if (WITH_TABLE) begin : g_table

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_table <= '1;
      end else begin
        cfg_table <= stage_table;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_table_new <= 1'b0;
      end else begin
        cfg_table_new <= take;
      end
    end

  end else begin : g_no_table

    assign cfg_table     = '1;
    assign cfg_table_new = 1'b0;

  end

endmodule
