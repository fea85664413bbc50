// ============================================================================
// cag_event_counters.sv : event counters with snapshot handshake
// ============================================================================

module cag_event_counters
  import cag_pkg::*;
#(
  parameter int COUNTERS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // events, up to two per cycle
  input  logic [COUNTERS-1:0][1:0]         increment,

  // snapshot handshake
  input  logic                             snap_req,
  output logic                             snap_ack,
  output logic [COUNTERS*COUNT_BITS-1:0]   snap_counts
);

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][COUNT_BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= count[i] + COUNT_BITS'(increment[i]);
      end
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic request;
  logic take;
  logic snap_clk;

  // The handshake is not reset with the domain, so a short reset can never
  // load a new bank while the APB side still captures the old one. During a
  // reset the bank takes the cleared counts.
  cag_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (request)
  );

  assign take = request & ~snap_ack;

  always_ff @(posedge clk) begin
    snap_ack <= request;
  end

  // Held bank, read by the APB side only while the acknowledge is up
  cag_clock_gate u_snap_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_counts <= count;
  end

endmodule
