// ============================================================================
//  scan_tb.sv   scan shift through every chain of the netlist
// ============================================================================

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS          = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  EXTRA_BITS      = 96;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  `include "dut.svh"

  // Shift mode, with the core reset released and the TAP held in reset
  initial begin
    clk           = 1'b0;
    rst_n         = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    tck           = 1'b0;
    trst_n        = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
  end

  // ==========================================================================
  //  Chains
  // ==========================================================================

  int   length   [CHAINS];
  logic inverted [CHAINS];
  int   longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL chain %0d: no length given", chain);
        $display("scan: 0 passed, 1 failed");
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // One xorshift sequence a chain, led by the flush pattern 0011
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state = 32'h2545_F491 + chain * 32'h9E37_79B9;
    if (index < 8)
      return index % 4 >= 2;
    for (int i = 0; i <= index; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[0];
  endfunction

  // ==========================================================================
  //  Shift
  // ==========================================================================

  logic pattern [CHAINS][$];
  int   errors   [CHAINS];
  int   compared [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int i = 0; i < longest + EXTRA_BITS; i++)
        pattern[chain].push_back(pattern_bit(chain, i));

    // Input changes at the falling edge and the output is sampled just
    // ahead of the rising edge, after `edges` rising edges.
    for (int edges = 0; edges < longest + EXTRA_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edges];
      #(SHIFT_PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edges - length[chain];
        if (index >= 0 && index < EXTRA_BITS + longest - length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][index] ^ inverted[chain])) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d out as %b after %0d edges, expected %b",
                       chain, index, scan_out[chain], edges, pattern[chain][index] ^ inverted[chain]);
            errors[chain]++;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("%s chain %0d: %0d flops, %0d bits compared, %0d wrong",
               errors[chain] == 0 && compared[chain] >= EXTRA_BITS ? "PASS" : "FAIL",
               chain, length[chain], compared[chain], errors[chain]);
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        failed += errors[chain] != 0 || compared[chain] < EXTRA_BITS;
      $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
      if (failed != 0)
        $fatal(1);
    end
    $finish;
  end

endmodule
