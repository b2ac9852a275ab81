// ============================================================================
//  model_store.sv   model entry SRAMs, write path and read capture
// ============================================================================

module model_store
  import uhuru_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         read_enable,
  input  logic [ENTRY_BITS-1:0]        read_entry,
  output logic [127:0]                 points,

  input  logic                         model_write,
  input  logic [ENTRY_BITS-1:0]        model_entry,
  input  logic [127:0]                 model_data,
  output logic                         write_busy,

  input  logic                         bist_select,
  input  logic                         bist_enable,
  input  logic                         bist_write,
  input  logic [9:0]                   bist_address,
  input  logic                         bist_data,
  input  logic                         bist_compare,
  input  logic                         bist_expect,
  input  logic                         bist_clear,
  output logic [MODEL_BANKS-1:0]       bist_fail
);

  // ==========================================================================
  //  Write register
  // ==========================================================================

  logic                  write_clk;
  logic                  write_pending;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [127:0]          write_data;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (model_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= model_write;
    end
  end

  always_ff @(posedge write_clk) begin
    write_entry <= model_entry;
    write_data  <= model_data;
  end

  assign write_busy = write_pending;

  // ==========================================================================
  //  Banks
  // ==========================================================================

  logic [MODEL_BANKS-1:0]       bank_access;
  logic [MODEL_BANKS-1:0]       bank_enable;
  logic [MODEL_BANKS-1:0]       bank_write;
  logic [MODEL_BANKS-1:0][9:0]  bank_address;
  logic [MODEL_BANKS-1:0][63:0] bank_write_data;
  logic [MODEL_BANKS-1:0][63:0] bank_dout;
  logic [MODEL_BANKS-1:0]       bank_clk;
  logic [MODEL_BANKS-1:0]       bank_read;
  logic [MODEL_BANKS-1:0]       capture_clk;
  logic [MODEL_BANKS-1:0][63:0] capture;
  logic                         collar_clk;
  logic                         pair_selected;

  for (genvar bank = 0; bank < MODEL_BANKS; bank++) begin : g_bank
    localparam logic PAIR = 1'(bank / 2);
    localparam int   HALF = bank % 2;

    // Functional access of the pair that holds the entry
    assign bank_write[bank]      = write_pending & (write_entry[0] == PAIR);
    assign bank_access[bank]     = bank_write[bank] | (read_enable & (read_entry[0] == PAIR));
    assign bank_enable[bank]     = bank_access[bank] & ~bist_select;
    assign bank_address[bank]    = write_pending ? write_entry[ENTRY_BITS-1:1] : read_entry[ENTRY_BITS-1:1];
    assign bank_write_data[bank] = write_data[64*HALF +: 64];

    clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (bank_enable[bank] | bist_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );

    sram_1024x64 u_sram (
      .clk             (bank_clk[bank]),
      .enable          (bank_enable[bank]),
      .write           (bank_write[bank]),
      .address         (bank_address[bank]),
      .write_data      (bank_write_data[bank]),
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
        bank_read[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= (bank_enable[bank] & ~bank_write[bank]) | (bist_enable & ~bist_write);
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[bank])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[bank]) begin
      captured <= bank_dout[bank];
    end

    assign capture[bank] = captured;

    mbist_collar #(.WIDTH(64)) u_collar (
      .clk           (collar_clk),
      .reset_n       (reset_n),
      .captured_data (capture[bank]),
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
  //  Pair select
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_selected <= 1'b0;
    end else if (bank_read[0] | bank_read[2]) begin
      pair_selected <= bank_read[2];
    end
  end

  assign points = pair_selected ? {capture[3], capture[2]} : {capture[1], capture[0]};

  // ==========================================================================
  //  Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(bist_select && (|bank_enable)))
        else $error("model_store: functional enable while the group is under BIST");
      assert (!(write_pending && read_enable))
        else $error("model_store: model write and search read in one cycle");
    end
  end

endmodule
