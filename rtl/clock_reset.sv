// ============================================================================
//  clock_reset.sv   core reset synchronizer and shell unit clock gates
// ============================================================================

module clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ingest_clock_enable,
  input  logic result_clock_enable,
  input  logic mbist_clock_enable,
  output logic reset_n,
  output logic ingest_clk,
  output logic result_clk,
  output logic mbist_clk
);

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  // ==========================================================================
  //  Unit gates
  // ==========================================================================

  // The gates stay open while the core is in reset. A simulator that starts
  // with the reset already low sees no reset edge, and the gated flops then
  // take their reset values from these clock edges instead.
  logic reset_active;

  assign reset_active = !reset_n;

  clock_gate u_ingest_gate (
    .clk         (clk),
    .enable      (ingest_clock_enable || reset_active),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_clock_enable || reset_active),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_clock_enable || reset_active),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

endmodule
