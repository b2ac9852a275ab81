// ============================================================================
//  mbist_collar.sv   per-macro BIST compare and fail flag
// ============================================================================

module mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] captured_data,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic             fail
);

  logic mismatch;

  assign mismatch = captured_data != {WIDTH{bist_expect}};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
