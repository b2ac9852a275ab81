// ============================================================================
//  pyramid_store.sv   gradient pyramid SRAMs, row write and read capture
// ============================================================================

module pyramid_store
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [PYRAMID_BANKS-1:0]             bank_read,
  input  logic [PYRAMID_BANKS-1:0][8:0]        bank_address,
  output logic [PYRAMID_BANKS-1:0]             bank_loaded,
  output logic [PYRAMID_BANKS-1:0][63:0]       bank_data,

  input  logic                                 roi_write,
  input  logic [1:0]                           roi_level,
  input  logic [6:0]                           roi_row,
  input  logic [4:0]                           roi_word,
  input  logic [63:0]                          roi_data,
  input  logic [4:0]                           roi_words,
  output logic                                 write_busy,

  input  logic                                 bist_select,
  input  logic                                 bist_enable,
  input  logic                                 bist_write,
  input  logic [8:0]                           bist_address,
  input  logic                                 bist_data,
  input  logic                                 bist_compare,
  input  logic                                 bist_expect,
  input  logic                                 bist_clear,
  output logic [PYRAMID_BANKS-1:0]             bist_fail
);

  // ==========================================================================
  //  Row write address
  // ==========================================================================

  logic [4:0] level_words;
  logic [3:0] level_half_words;
  logic [8:0] level_base;
  logic [8:0] next_write_address;

  always_comb begin
    case (roi_level)
      2'd1:    level_base = 9'd384;
      2'd2:    level_base = 9'd480;
      default: level_base = 9'd0;
    endcase
  end

  assign level_words        = roi_words >> roi_level;
  assign level_half_words   = 4'((level_words + 5'd1) >> 1);
  assign next_write_address = level_base + roi_row[6:2] * level_half_words + 9'(roi_word[4:1]);

  // ==========================================================================
  //  Write register
  // ==========================================================================

  logic                     write_clk;
  logic                     write_pending;
  logic [2:0]               write_bank;
  logic [8:0]               write_address;
  logic [63:0]              write_data;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (roi_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= roi_write;
    end
  end

  always_ff @(posedge write_clk) begin
    write_bank    <= {roi_row[1:0], roi_word[0]};
    write_address <= next_write_address;
    write_data    <= roi_data;
  end

  assign write_busy = write_pending;

  // ==========================================================================
  //  Banks
  // ==========================================================================

  logic [PYRAMID_BANKS-1:0]       bank_write;
  logic [PYRAMID_BANKS-1:0]       bank_enable;
  logic [PYRAMID_BANKS-1:0][63:0] bank_dout;
  logic [PYRAMID_BANKS-1:0]       bank_clk;
  logic [PYRAMID_BANKS-1:0]       capture_clk;
  logic                           collar_clk;

  for (genvar bank = 0; bank < PYRAMID_BANKS; bank++) begin : g_bank
    logic [8:0] address;

    assign bank_write[bank]  = write_pending & (write_bank == 3'(bank));
    assign bank_enable[bank] = (bank_write[bank] | bank_read[bank]) & ~bist_select;
    assign address           = bank_write[bank] ? write_address : bank_address[bank];

    clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (bank_enable[bank] | bist_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    sram_512x64 u_sram (
      .clk             (bank_clk[bank]),
      .enable          (bank_enable[bank]),
      .write           (bank_write[bank]),
      .address         (address),
      .write_data      (write_data),
      .read_data       (bank_dout[bank]),
      .bist_select     (bist_select),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data ({64{bist_data}})
    );

    // Read capture at the pins
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_loaded[bank] <= 1'b0;
      end else begin
        bank_loaded[bank] <= (bank_enable[bank] & ~bank_write[bank]) | (bist_enable & ~bist_write);
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_loaded[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[bank])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[bank]) begin
      captured <= bank_dout[bank];
    end

    assign bank_data[bank] = captured;

    mbist_collar #(.WIDTH(64)) u_collar (
      .clk           (collar_clk),
      .reset_n       (reset_n),
      .captured_data (bank_data[bank]),
      .bist_compare  (bist_compare),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .fail          (bist_fail[bank])
    );
  end

  // Open during reset, so that the fail flags reset without a reset edge
  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_compare | bist_clear | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // ==========================================================================
  //  Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(bist_select && (|bank_enable)))
        else $error("pyramid_store: functional enable while the group is under BIST");
      assert (!(write_pending && (|bank_read)))
        else $error("pyramid_store: ROI write and search read in one cycle");
    end
  end

endmodule
