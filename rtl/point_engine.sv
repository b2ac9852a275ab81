// ============================================================================
//  point_engine.sv   cosine scores of one point at eight positions
// ============================================================================

module point_engine
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic                                 span_valid,
  input  logic [63:0]                          span,
  input  logic [6:0]                           direction,

  output logic [POSITIONS-1:0][7:0]            score
);

  // ==========================================================================
  //  Cosine table
  // ==========================================================================

  // round(64 cos(2 pi k / 128)), halves rounded away from zero
  localparam logic signed [7:0] COSINE [128] = '{
     64,  64,  64,  63,  63,  62,  61,  60,  59,  58,  56,  55,  53,  51,  49,  47,
     45,  43,  41,  38,  36,  33,  30,  27,  24,  22,  19,  16,  12,   9,   6,   3,
      0,  -3,  -6,  -9, -12, -16, -19, -22, -24, -27, -30, -33, -36, -38, -41, -43,
    -45, -47, -49, -51, -53, -55, -56, -58, -59, -60, -61, -62, -63, -63, -64, -64,
    -64, -64, -64, -63, -63, -62, -61, -60, -59, -58, -56, -55, -53, -51, -49, -47,
    -45, -43, -41, -38, -36, -33, -30, -27, -24, -22, -19, -16, -12,  -9,  -6,  -3,
      0,   3,   6,   9,  12,  16,  19,  22,  24,  27,  30,  33,  36,  38,  41,  43,
     45,  47,  49,  51,  53,  55,  56,  58,  59,  60,  61,  62,  63,  63,  64,  64
  };

  // ==========================================================================
  //  Direction difference and look-up
  // ==========================================================================

  logic [POSITIONS-1:0][7:0] next_score;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic [7:0] pixel;
    logic [6:0] difference;

    assign pixel      = span[8*position +: 8];
    assign difference = direction - pixel[6:0];

    assign next_score[position] = pixel[7] ? COSINE[difference] : 8'sd0;
  end

  // ==========================================================================
  //  Score registers
  // ==========================================================================

  logic score_clk;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (span_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= next_score;
  end

endmodule
