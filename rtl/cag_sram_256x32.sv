// ============================================================================
// cag_sram_256x32.sv : 1 KB dual-port SRAM
// ============================================================================

module cag_sram_256x32 (
  input  logic        test_mode,

  // port 0, read-write
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  // port 1, read-only
  input  logic        clk1,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  // Chip selects stay inactive in test mode so a state dump keeps the contents.
  logic csb0;
  logic csb1;

  assign csb0 = ~en0 | test_mode;
  assign csb1 = ~en1 | test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Sampled on clk1, as the macro model checks it. Every instance runs both
  // ports from pix_clk, so the port 0 access seen here is the one of the
  // same edge and the check is exact.
  read_write_apart: assert property (@(posedge clk1) disable iff (test_mode)
    !(!csb0 && we0 && !csb1 && (addr0 == addr1)));

endmodule
