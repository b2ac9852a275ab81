// ============================================================================
//  point_decode.sv   point position, bank words and bank address crossbar
// ============================================================================

module point_decode
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Decode stage inputs
  input  logic                                 decode_valid,
  input  logic [2:0]                           decode_slot,
  input  logic                                 decode_first,
  input  logic [7:0]                           decode_x0,
  input  logic [6:0]                           decode_y,
  input  logic [127:0]                         points,

  // Level geometry
  input  logic [4:0]                           width_words,
  input  logic [7:0]                           height_rows,
  input  logic [3:0]                           half_words,
  input  logic [8:0]                           level_base,

  // Bank address stage, towards the pyramid banks
  output logic [PYRAMID_BANKS-1:0]             bank_read,
  output logic [PYRAMID_BANKS-1:0][8:0]        bank_address,

  // Bank address stage, towards the crossbar
  output logic                                 address_valid,
  output logic [2:0]                           address_slot,
  output logic                                 address_first,
  output logic [ENGINES-1:0][3:0]              row_select,
  output logic [ENGINES-1:0]                   odd_first,
  output logic [ENGINES-1:0][2:0]              byte_offset,
  output logic [ENGINES-1:0]                   even_enable,
  output logic [ENGINES-1:0]                   odd_enable,
  output logic [ENGINES-1:0][6:0]              direction
);

  // ==========================================================================
  //  Point position and bank words
  // ==========================================================================

  logic [ENGINES-1:0]       next_even_enable;
  logic [ENGINES-1:0]       next_odd_enable;
  logic [ENGINES-1:0][3:0]  next_row_select;
  logic [ENGINES-1:0][8:0]  next_even_address;
  logic [ENGINES-1:0][8:0]  next_odd_address;
  logic [ENGINES-1:0]       next_odd_first;
  logic [ENGINES-1:0][2:0]  next_byte_offset;

  for (genvar point = 0; point < ENGINES; point++) begin : g_point
    logic signed [8:0]  column_offset;
    logic signed [7:0]  row_offset;
    logic               point_valid;
    logic signed [10:0] column;
    logic signed [8:0]  row;
    logic signed [7:0]  first_word;
    logic signed [7:0]  second_word;
    logic               row_inside;
    logic               first_inside;
    logic               second_inside;
    logic               second_needed;
    logic               first_is_odd;
    logic [8:0]         row_base;
    logic signed [8:0]  odd_half;
    logic signed [8:0]  even_half;

    assign column_offset = points[32*point +: 9];
    assign row_offset    = points[32*point + 9 +: 8];
    assign point_valid   = points[32*point + 24];

    assign column = $signed({3'b000, decode_x0}) + 11'(column_offset);
    assign row    = $signed({2'b00, decode_y}) + 9'(row_offset);

    assign first_word    = column[10:3];
    assign second_word   = first_word + 8'sd1;
    assign second_needed = column[2:0] != 3'd0;
    assign first_is_odd  = column[3];

    assign next_odd_first[point]   = first_is_odd;
    assign next_byte_offset[point] = column[2:0];

    assign row_inside    = !row[8] && (row[7:0] < height_rows);
    assign first_inside  = !first_word[7] && (first_word < $signed({3'b000, width_words}));
    assign second_inside = second_needed && !second_word[7] && (second_word < $signed({3'b000, width_words}));

    assign next_even_enable[point] = point_valid && row_inside && (first_is_odd ? second_inside : first_inside);
    assign next_odd_enable[point]  = point_valid && row_inside && (first_is_odd ? first_inside : second_inside);

    // Word w of a row sits at row_base + w div 2 in the bank of its parity
    assign row_base  = level_base + row[6:2] * half_words;
    assign odd_half  = 9'(column >>> 4);
    assign even_half = 9'((column + 11'sd8) >>> 4);

    assign next_odd_address[point]  = row_base + odd_half;
    assign next_even_address[point] = row_base + even_half;

    always_comb begin
      next_row_select[point] = 4'b0000;
      next_row_select[point][row[1:0]] = 1'b1;
    end

    // A bank word is read exactly when it lies in the ROI and holds a pixel
    // of the span.
    always_ff @(posedge clk) begin
      if (reset_n && decode_valid) begin
        for (int parity = 0; parity < 2; parity++) begin
          int  word;
          logic needed;
          word   = (parity == 1) ? 2 * (int'(column) >>> 4) + 1 : 2 * ((int'(column) + 8) >>> 4);
          needed = point_valid && (int'(row) >= 0) && (int'(row) < int'(height_rows))
                && (word >= 0) && (word < int'(width_words))
                && (8 * word <= int'(column) + 7) && (8 * word + 7 >= int'(column));
          assert (needed == ((parity == 1) ? next_odd_enable[point] : next_even_enable[point]))
            else $error("point_decode: point %0d word %0d read %b, needed %b", point, word, !needed, needed);
        end
      end
    end
  end

  // ==========================================================================
  //  Decode registers
  // ==========================================================================

  logic                     decode_clk;
  logic [ENGINES-1:0][8:0]  even_address;
  logic [ENGINES-1:0][8:0]  odd_address;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      even_enable   <= '0;
      odd_enable    <= '0;
    end else begin
      address_valid <= decode_valid;
      even_enable   <= decode_valid ? next_even_enable : '0;
      odd_enable    <= decode_valid ? next_odd_enable : '0;
    end
  end

  always_ff @(posedge decode_clk) begin
    address_slot  <= decode_slot;
    address_first <= decode_first;
    row_select    <= next_row_select;
    even_address  <= next_even_address;
    odd_address   <= next_odd_address;
    odd_first     <= next_odd_first;
    byte_offset   <= next_byte_offset;
    for (int point = 0; point < ENGINES; point++) begin
      direction[point] <= points[32*point + 17 +: 7];
    end
  end

  // ==========================================================================
  //  Bank address crossbar
  // ==========================================================================

  // The valid points of an entry have distinct row classes, so at most one
  // point drives each bank and the selection is a plain AND-OR.
  always_comb begin
    for (int bank = 0; bank < PYRAMID_BANKS; bank++) begin
      bank_read[bank]    = 1'b0;
      bank_address[bank] = '0;
      for (int point = 0; point < ENGINES; point++) begin
        if (row_select[point][bank / 2] && ((bank % 2 == 1) ? odd_enable[point] : even_enable[point])) begin
          bank_read[bank]    = 1'b1;
          bank_address[bank] = bank_address[bank] | ((bank % 2 == 1) ? odd_address[point] : even_address[point]);
        end
      end
    end
  end

  // ==========================================================================
  //  Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int bank = 0; bank < PYRAMID_BANKS; bank++) begin
        int drivers;
        drivers = 0;
        for (int point = 0; point < ENGINES; point++) begin
          if (row_select[point][bank / 2] && ((bank % 2 == 1) ? odd_enable[point] : even_enable[point])) begin
            drivers = drivers + 1;
          end
        end
        assert (drivers <= 1)
          else $error("point_decode: two points read pyramid bank %0d", bank);
        assert (!bank_read[bank] || address_valid)
          else $error("point_decode: pyramid bank %0d read without a live entry", bank);
      end
    end
  end

endmodule
