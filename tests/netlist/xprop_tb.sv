// ============================================================================
//  xprop_tb.sv   control outputs known after reset, from X
// ============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TCK_PERIOD_NS = 100.0;
  localparam real TCK_PHASE_NS  = 23.457;
  localparam int  RESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  WATCH_CYCLES  = 400;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  `include "dut.svh"

  // Every input is known from time 0, and nothing else is: the flops and
  // the SRAM outputs start at X.
  initial begin
    clk           = 1'b0;
    tck           = 1'b0;
    rst_n         = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // clk runs at the speed grade's period, +period_ns (9.708 ns by default)
  real clk_period_ns = 9.708;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("clk period %0.3f ns", clk_period_ns);
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_PERIOD_NS / 2) tck = ~tck;
  end

  // ==========================================================================
  //  Checks
  // ==========================================================================

  typedef struct {
    string name;
    int    unknown;
    int    samples;
  } watch_t;

  watch_t watched [4] = '{'{"s_axis_tready", 0, 0}, '{"m_axis_tvalid", 0, 0},
                         '{"m_axis_tlast", 0, 0}, '{"tdo", 0, 0}};
  logic   watching = 1'b0;

  function automatic void sample(int index, logic value);
    watched[index].samples++;
    if ($isunknown(value)) begin
      if (watched[index].unknown == 0)
        $display("%s unknown at %0.3f ns", watched[index].name, $realtime);
      watched[index].unknown++;
    end
  endfunction

  // Sampled just ahead of each clock edge, where the AXI4-Stream partner
  // would sample, and tdo ahead of each rising tck
  always @(posedge clk) if (watching) begin
    sample(0, s_axis_tready);
    sample(1, m_axis_tvalid);
    sample(2, m_axis_tlast);
  end

  always @(posedge tck) if (watching) sample(3, tdo);

  // ==========================================================================
  //  Sequence
  // ==========================================================================

  initial begin
    automatic int failed = 0;

    // Both resets act together, tms stays high so the TAP rests in
    // Test-Logic-Reset at the release.
    repeat (RESET_CYCLES) @(negedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.2);
    trst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(negedge clk);
    $display("watching from %0.3f ns, %0d cycles after both resets released", $realtime,
             SETTLE_CYCLES);
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    foreach (watched[i]) begin
      $display("%s %s: %0d of %0d samples unknown",
               watched[i].unknown == 0 && watched[i].samples > 0 ? "PASS" : "FAIL",
               watched[i].name, watched[i].unknown, watched[i].samples);
      failed += watched[i].unknown != 0 || watched[i].samples == 0;
    end
    $display("xprop: %0d passed, %0d failed", 4 - failed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
