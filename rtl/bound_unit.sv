// ============================================================================
//  bound_unit.sv   entry bound, job stop and context clocks
// ============================================================================

module bound_unit
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic                                 bound_enable,
  input  logic signed [SCORE_BITS-1:0]         threshold,

  // Score stage
  input  logic                                 span_valid,
  input  logic [2:0]                           span_slot,
  input  logic [10:0]                          entries_left,

  // Accumulate stage
  output logic                                 previous_clk,
  output logic [SLOTS-1:0]                     context_clk,
  output logic signed [SCORE_BITS:0]           limit,
  input  logic [POSITIONS-1:0]                 below,

  output logic                                 job_end,
  output logic                                 job_completed,
  output logic [2:0]                           job_slot,

  // Issue stage of the same slot
  output logic                                 slot_stop
);

  // ==========================================================================
  //  Score stage registers
  // ==========================================================================

  logic       accumulate_valid;
  logic       accumulate_last;
  logic [2:0] accumulate_slot;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (span_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= span_valid;
    end
  end

  // A position can still pass while sum + 256 x entries left reaches the threshold
  always_ff @(posedge previous_clk) begin
    accumulate_slot  <= span_slot;
    accumulate_last  <= entries_left == 11'd0;
    limit            <= threshold - $signed({2'b00, entries_left, 8'h00});
  end

  // ==========================================================================
  //  Context clocks
  // ==========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_context
    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (accumulate_valid && (accumulate_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (context_clk[slot])
    );
  end

  // ==========================================================================
  //  Stop decision
  // ==========================================================================

  logic stop;

  assign stop          = bound_enable && accumulate_valid && !accumulate_last && (&below);
  assign job_end       = accumulate_valid && (accumulate_last || stop);
  assign job_completed = accumulate_last;
  assign job_slot      = accumulate_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_stop <= 1'b0;
    end else begin
      slot_stop <= stop;
    end
  end

endmodule
