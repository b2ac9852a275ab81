// ============================================================================
//  mbist_tb.sv   memory BIST of the netlist, driven from the TAP
// ============================================================================

module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real        TCK_PERIOD_NS   = 100.0;
  localparam real        TCK_PHASE_NS    = 23.457;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [2:0] GROUPS_ALL      = 3'b111;
  localparam int         LIMIT_CYCLES    = 40000;

  // ==========================================================================
  //  Design under test
  // ==========================================================================

  `include "dut.svh"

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

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;
  int checks   = 0;

  function automatic void expect_that(bit condition, string text);
    checks++;
    $display("%s %s", condition ? "PASS" : "FAIL", text);
    failures += !condition;
  endfunction

  // ==========================================================================
  //  Test access port
  // ==========================================================================

  // Drives at the falling edge, samples tdo ahead of the rising edge
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(logic [3:0] instruction);
    logic       bit_out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== IR_CAPTURE) begin
      $display("FAIL instruction register captured %b", captured);
      $fatal(1);
    end
  endtask

  task automatic dr_scan(int length, logic [15:0] value, output logic [15:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // ==========================================================================
  //  Sequence
  // ==========================================================================

  initial begin
    logic [15:0] captured;
    logic [15:0] status;
    logic [13:0] expected = '0;
    longint      started;
    bit          running_seen = 1'b0;

    void'($value$plusargs("expect_fail=%h", expected));

    // Resets, then a null packet so the input stream is at a packet boundary
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, captured[0]);
    repeat (4) @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b1;
    do @(posedge clk); while (s_axis_tready !== 1'b1);
    #1.0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    repeat (64) @(negedge clk);

    // REQUEST low first, as a new BIST needs it seen low
    ir_scan(IR_BIST_CONTROL);
    dr_scan(4, {12'h0, GROUPS_ALL, 1'b0}, captured);
    dr_scan(4, {12'h0, GROUPS_ALL, 1'b1}, captured);
    expect_that(captured[3:0] === {GROUPS_ALL, 1'b0},
                $sformatf("BIST_CONTROL captured %b before the request", captured[3:0]));

    ir_scan(IR_BIST_STATUS);
    started = cycle;
    do begin
      dr_scan(16, 16'h0, status);
      running_seen |= status[15] === 1'b1;
      if (cycle - started > LIMIT_CYCLES)
        break;
    end while (status[14] !== 1'b1 || status[15] !== 1'b0);

    $display("BIST_STATUS %b after %0d cycles", status, cycle - started);
    expect_that(running_seen, "RUNNING seen while the test ran");
    expect_that(status[14] === 1'b1 && status[15] === 1'b0,
                $sformatf("DONE set and RUNNING clear within %0d cycles", LIMIT_CYCLES));
    expect_that(status[13:0] === expected,
                $sformatf("status FAIL field %b, expected %b", status[13:0], expected));
    $display("mbist: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
