// ============================================================================
//  uhuru_sme.sv   shape-match engine top level
// ============================================================================

module uhuru_sme
  import uhuru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  //  Nets
  // ==========================================================================

  logic           reset_n;
  logic           ingest_clk;
  logic           result_clk;
  logic           mbist_clk;
  logic           ingest_clock_enable;
  logic           result_clock_enable;
  logic           mbist_clock_enable;

  search_config_t config_live;
  logic           start;
  logic           abort;
  logic           roi_valid;
  logic           model_valid;
  logic           search_busy;
  logic           start_hold;

  logic           roi_write;
  logic [1:0]     roi_level;
  logic [6:0]     roi_row;
  logic [4:0]     roi_word;
  logic [63:0]    roi_data;
  logic           model_write;
  logic [10:0]    model_entry;
  logic [127:0]   model_data;
  logic           write_busy;

  logic           result_push;
  logic [63:0]    result_data;
  logic           result_last;
  logic           result_pop;
  logic [7:0]     malformed_count;
  logic           malformed_clear;

  logic           bist_request;
  logic [2:0]     bist_groups;
  logic           bist_hold;
  logic           ingest_held;
  logic           bist_running;
  logic           bist_done;
  logic [2:0]     bist_select;
  logic [2:0]     bist_enable;
  logic           bist_write;
  logic [9:0]     bist_address;
  logic           bist_data;
  logic           bist_compare;
  logic           bist_expect;
  logic           bist_clear;
  logic [13:0]    bist_fail;

  // Scan chains are stitched in the layout, which drives scan_out and reads scan_in
  assign scan_out = 8'h00;

  // ==========================================================================
  //  Clocks and reset
  // ==========================================================================

  clock_reset u_clock_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ingest_clock_enable (ingest_clock_enable),
    .result_clock_enable (result_clock_enable),
    .mbist_clock_enable  (mbist_clock_enable),
    .reset_n             (reset_n),
    .ingest_clk          (ingest_clk),
    .result_clk          (result_clk),
    .mbist_clk           (mbist_clk)
  );

  // ==========================================================================
  //  Input stream
  // ==========================================================================

  ingest u_ingest (
    .clk             (ingest_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .clock_enable    (ingest_clock_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .config_live     (config_live),
    .start           (start),
    .abort           (abort),
    .roi_valid       (roi_valid),
    .model_valid     (model_valid),
    .search_busy     (search_busy),
    .start_hold      (start_hold),
    .roi_write       (roi_write),
    .roi_level       (roi_level),
    .roi_row         (roi_row),
    .roi_word        (roi_word),
    .roi_data        (roi_data),
    .model_write     (model_write),
    .model_entry     (model_entry),
    .model_data      (model_data),
    .malformed_count (malformed_count),
    .malformed_clear (malformed_clear),
    .bist_hold       (bist_hold),
    .bist_clear      (bist_clear),
    .ingest_held     (ingest_held)
  );

  // ==========================================================================
  //  Search
  // ==========================================================================

  search_core u_search_core (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .config_live  (config_live),
    .start        (start),
    .abort        (abort),
    .roi_valid    (roi_valid),
    .model_valid  (model_valid),
    .search_busy  (search_busy),
    .start_hold   (start_hold),
    .roi_write    (roi_write),
    .roi_level    (roi_level),
    .roi_row      (roi_row),
    .roi_word     (roi_word),
    .roi_data     (roi_data),
    .model_write  (model_write),
    .model_entry  (model_entry),
    .model_data   (model_data),
    .write_busy   (write_busy),
    .result_push  (result_push),
    .result_data  (result_data),
    .result_last  (result_last),
    .result_pop   (result_pop),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  //  Result stream
  // ==========================================================================

  result_stream u_result_stream (
    .clk             (result_clk),
    .reset_n         (reset_n),
    .result_push     (result_push),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_pop      (result_pop),
    .malformed_count (malformed_count),
    .malformed_clear (malformed_clear),
    .clock_enable    (result_clock_enable),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // ==========================================================================
  //  Memory BIST and TAP
  // ==========================================================================

  mbist u_mbist (
    .clk          (clk),
    .mbist_clk    (mbist_clk),
    .reset_n      (reset_n),
    .clock_enable (mbist_clock_enable),
    .bist_request (bist_request),
    .bist_groups  (bist_groups),
    .search_busy  (search_busy),
    .write_busy   (write_busy),
    .ingest_held  (ingest_held),
    .start        (start),
    .bist_hold    (bist_hold),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_fail    (bist_fail),
    .bist_done    (bist_done),
    .bist_running (bist_running),
    .bist_request (bist_request),
    .bist_groups  (bist_groups)
  );

endmodule
