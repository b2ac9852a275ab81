// ============================================================================
//  score_adder.sv   position sum, slot contexts and bound compare
// ============================================================================

module score_adder
  import uhuru_pkg::*;
(
  input  logic                                 previous_clk,
  input  logic [SLOTS-1:0]                     context_clk,

  // Score stage
  input  logic [2:0]                           span_slot,
  input  logic                                 span_first,

  // Accumulate stage
  input  logic [ENGINES-1:0][7:0]              score,
  input  logic signed [SCORE_BITS:0]           limit,
  output logic signed [SCORE_BITS-1:0]         total,
  output logic                                 below
);

  // ==========================================================================
  //  Slot contexts
  // ==========================================================================

  logic signed [SCORE_BITS-1:0] slot_sum [SLOTS];
  logic signed [SCORE_BITS-1:0] previous;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic signed [SCORE_BITS-1:0] sum;

    always_ff @(posedge context_clk[slot]) begin
      sum <= total;
    end

    assign slot_sum[slot] = sum;
  end

  // The first entry of a job loads its context instead of adding to it
  always_ff @(posedge previous_clk) begin
    previous <= span_first ? '0 : slot_sum[span_slot];
  end

  // ==========================================================================
  //  Adder tree and bound compare
  // ==========================================================================

  logic signed [SCORE_BITS-1:0] point_score [ENGINES];
  logic signed [SCORE_BITS+1:0] margin;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_extend
    assign point_score[engine] = SCORE_BITS'($signed(score[engine]));
  end

  assign total = previous
               + point_score[0] + point_score[1]
               + point_score[2] + point_score[3];

  assign margin = (SCORE_BITS+2)'(previous)
                + (SCORE_BITS+2)'(point_score[0]) + (SCORE_BITS+2)'(point_score[1])
                + (SCORE_BITS+2)'(point_score[2]) + (SCORE_BITS+2)'(point_score[3])
                - (SCORE_BITS+2)'(limit);

  assign below = margin[SCORE_BITS+1];

endmodule
