// ============================================================================
//  bank_crossbar.sv   pyramid banks to point engines, span alignment
// ============================================================================

module bank_crossbar
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Bank address stage
  input  logic                                 address_valid,
  input  logic [2:0]                           address_slot,
  input  logic                                 address_first,
  input  logic [ENGINES-1:0][3:0]              row_select,
  input  logic [ENGINES-1:0]                   odd_first,
  input  logic [ENGINES-1:0][2:0]              byte_offset,
  input  logic [ENGINES-1:0]                   even_enable,
  input  logic [ENGINES-1:0]                   odd_enable,
  input  logic [ENGINES-1:0][6:0]              direction,

  // Captured bank words
  input  logic [PYRAMID_BANKS-1:0]             bank_loaded,
  input  logic [PYRAMID_BANKS-1:0][63:0]       bank_data,

  // Span registers
  output logic                                 span_valid,
  output logic [2:0]                           span_slot,
  output logic                                 span_first,
  output logic [ENGINES-1:0][63:0]             span,
  output logic [ENGINES-1:0][6:0]              span_direction
);

  // ==========================================================================
  //  Read stage
  // ==========================================================================

  logic                     read_clk;
  logic                     read_valid;
  logic [2:0]               read_slot;
  logic                     read_first;
  logic [ENGINES-1:0][3:0]  read_row_select;
  logic [ENGINES-1:0]       read_odd_first;
  logic [ENGINES-1:0][2:0]  read_byte_offset;
  logic [ENGINES-1:0]       read_even_enable;
  logic [ENGINES-1:0]       read_odd_enable;
  logic [ENGINES-1:0][6:0]  read_direction;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_slot        <= address_slot;
    read_first       <= address_first;
    read_row_select  <= row_select;
    read_odd_first   <= odd_first;
    read_byte_offset <= byte_offset;
    read_even_enable <= even_enable;
    read_odd_enable  <= odd_enable;
    read_direction   <= direction;
  end

  // ==========================================================================
  //  Crossbar stage
  // ==========================================================================

  logic                     cross_clk;
  logic                     cross_valid;
  logic [2:0]               cross_slot;
  logic                     cross_first;
  logic [ENGINES-1:0][3:0]  cross_row_select;
  logic [ENGINES-1:0]       cross_odd_first;
  logic [ENGINES-1:0][2:0]  cross_byte_offset;
  logic [ENGINES-1:0]       cross_even_enable;
  logic [ENGINES-1:0]       cross_odd_enable;
  logic [ENGINES-1:0][6:0]  cross_direction;

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= read_valid;
    end
  end

  always_ff @(posedge cross_clk) begin
    cross_slot        <= read_slot;
    cross_first       <= read_first;
    cross_row_select  <= read_row_select;
    cross_odd_first   <= read_odd_first;
    cross_byte_offset <= read_byte_offset;
    cross_even_enable <= read_even_enable;
    cross_odd_enable  <= read_odd_enable;
    cross_direction   <= read_direction;
  end

  // Row bank select, parity swap, byte shift
  logic [ENGINES-1:0][63:0] next_span;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [63:0]  even_word;
    logic [63:0]  odd_word;
    logic [127:0] pair_words;

    // A word that was not read selects no bank and reads as zero pixels
    always_comb begin
      even_word = '0;
      odd_word  = '0;
      for (int row_bank = 0; row_bank < 4; row_bank++) begin
        even_word = even_word | (bank_data[2*row_bank]     & {64{cross_row_select[engine][row_bank] & cross_even_enable[engine]}});
        odd_word  = odd_word  | (bank_data[2*row_bank + 1] & {64{cross_row_select[engine][row_bank] & cross_odd_enable[engine]}});
      end
    end

    assign pair_words        = cross_odd_first[engine] ? {even_word, odd_word} : {odd_word, even_word};
    assign next_span[engine] = 64'(pair_words >> {cross_byte_offset[engine], 3'b000});
  end

  // ==========================================================================
  //  Span registers
  // ==========================================================================

  logic span_clk;

  clock_gate u_span_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (span_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= cross_valid;
    end
  end

  always_ff @(posedge span_clk) begin
    span_slot      <= cross_slot;
    span_first     <= cross_first;
    span           <= next_span;
    span_direction <= cross_direction;
  end

  // ==========================================================================
  //  Checks
  // ==========================================================================

  // Every bank read of a live entry must be taken by exactly the engine
  // whose row class and word parity it serves.
  logic [PYRAMID_BANKS-1:0] consumed;

  always_comb begin
    consumed = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int row_bank = 0; row_bank < 4; row_bank++) begin
        consumed[2*row_bank]     = consumed[2*row_bank]     | (read_row_select[engine][row_bank] & read_even_enable[engine]);
        consumed[2*row_bank + 1] = consumed[2*row_bank + 1] | (read_row_select[engine][row_bank] & read_odd_enable[engine]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && read_valid) begin
      assert (bank_loaded == consumed)
        else $error("bank_crossbar: pyramid reads %b differ from words used %b", bank_loaded, consumed);
    end
  end

endmodule
