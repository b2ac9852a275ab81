// ============================================================================
//  search_core.sv   search pipeline, stores and unit clock gates
// ============================================================================

module search_core
  import uhuru_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  search_config_t       config_live,
  input  logic                 start,
  input  logic                 abort,
  input  logic                 roi_valid,
  input  logic                 model_valid,
  output logic                 search_busy,
  output logic                 start_hold,

  input  logic                 roi_write,
  input  logic [1:0]           roi_level,
  input  logic [6:0]           roi_row,
  input  logic [4:0]           roi_word,
  input  logic [63:0]          roi_data,

  input  logic                 model_write,
  input  logic [10:0]          model_entry,
  input  logic [127:0]         model_data,
  output logic                 write_busy,

  output logic                 result_push,
  output logic [63:0]          result_data,
  output logic                 result_last,
  input  logic                 result_pop,

  input  logic [2:0]           bist_select,
  input  logic [2:0]           bist_enable,
  input  logic                 bist_write,
  input  logic [9:0]           bist_address,
  input  logic                 bist_data,
  input  logic                 bist_compare,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic [13:0]          bist_fail
);

  // ==========================================================================
  //  Unit clock gates
  // ==========================================================================

  logic       pyramid_write_busy;
  logic       model_write_busy;
  logic [2:0] bist_active;
  logic       sequencer_clk;
  logic       model_clk;
  logic       decode_clk;
  logic       pyramid_clk;
  logic       crossbar_clk;
  logic       engine_clk;
  logic       adder_clk;
  logic       tracker_clk;

  logic       reset_active;

  // Collars compare only inside their own group's test
  for (genvar group = 0; group < 3; group++) begin : g_bist_active
    assign bist_active[group] = bist_select[group] | bist_enable[group] | bist_clear;
  end

  // Every gate is open during reset. A simulator that starts with the reset
  // already low sees no reset edge, so the gated flops take their reset
  // values from these clock edges instead.
  assign reset_active = ~reset_n;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (search_busy | start | reset_active),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  clock_gate u_model_gate (
    .clk         (clk),
    .enable      (search_busy | model_write | model_write_busy | bist_active[GROUP_MODEL] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (search_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  clock_gate u_pyramid_gate (
    .clk         (clk),
    .enable      (search_busy | roi_write | pyramid_write_busy | bist_active[GROUP_PYRAMID] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (pyramid_clk)
  );

  clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (search_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (search_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (search_busy | reset_active),
    .test_enable (scan_en),
    .gated_clk   (adder_clk)
  );

  // Credits return while the host drains the results of a finished search,
  // and a refused start pushes its trailer with the sequencer idle
  clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (search_busy | start | result_push | result_pop | bist_active[GROUP_CANDIDATE] | reset_active),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  assign write_busy = pyramid_write_busy | model_write_busy;

  // ==========================================================================
  //  Sequencer
  // ==========================================================================

  logic                         model_read;
  logic [ENTRY_BITS-1:0]        model_read_entry;
  logic                         decode_valid;
  logic [2:0]                   decode_slot;
  logic                         decode_first;
  logic [7:0]                   decode_x0;
  logic [6:0]                   decode_y;
  logic [1:0]                   level;
  logic [4:0]                   width_words;
  logic [7:0]                   height_rows;
  logic [3:0]                   half_words;
  logic [8:0]                   level_base;
  logic signed [SCORE_BITS-1:0] threshold;
  logic                         bound_enable;
  logic [2:0]                   span_slot;
  logic [10:0]                  entries_left;
  logic                         slot_stop;
  logic                         context_ready;
  logic [2:0]                   context_next;
  logic                         context_open;
  logic                         job_start;
  logic [2:0]                   job_context;
  logic                         context_close;
  logic [2:0]                   job_slot;
  logic [2:0]                   end_context;
  logic [7:0]                   end_x0;
  logic [6:0]                   end_y;
  logic [6:0]                   end_rotation;
  logic [2:0]                   end_scale;
  logic                         fetch_read;
  logic [7:0]                   fetch_index;
  logic                         candidate_valid;
  logic [7:0]                   candidate_x;
  logic [6:0]                   candidate_y;
  logic [6:0]                   candidate_rotation;
  logic [2:0]                   candidate_scale;
  logic [7:0]                   candidate_count;
  logic                         tracker_idle;
  logic                         flush;
  logic                         trailer_request;
  logic [6:0]                   trailer_status;
  logic                         trailer_bound_used;
  logic                         trailer_done;

  sequencer u_sequencer (
    .clk                (sequencer_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .config_live        (config_live),
    .start              (start),
    .abort              (abort),
    .roi_valid          (roi_valid),
    .model_valid        (model_valid),
    .search_busy        (search_busy),
    .start_hold         (start_hold),
    .model_read         (model_read),
    .model_entry        (model_read_entry),
    .decode_valid       (decode_valid),
    .decode_slot        (decode_slot),
    .decode_first       (decode_first),
    .decode_x0          (decode_x0),
    .decode_y           (decode_y),
    .level              (level),
    .width_words        (width_words),
    .height_rows        (height_rows),
    .half_words         (half_words),
    .level_base         (level_base),
    .threshold          (threshold),
    .bound_enable       (bound_enable),
    .left_slot          (span_slot),
    .entries_left       (entries_left),
    .slot_stop          (slot_stop),
    .context_ready      (context_ready),
    .context_next       (context_next),
    .context_open       (context_open),
    .job_start          (job_start),
    .job_context        (job_context),
    .context_close      (context_close),
    .end_slot           (job_slot),
    .end_context        (end_context),
    .end_x0             (end_x0),
    .end_y              (end_y),
    .end_rotation       (end_rotation),
    .end_scale          (end_scale),
    .fetch_read         (fetch_read),
    .fetch_index        (fetch_index),
    .candidate_valid    (candidate_valid),
    .candidate_x        (candidate_x),
    .candidate_y        (candidate_y),
    .candidate_rotation (candidate_rotation),
    .candidate_scale    (candidate_scale),
    .candidate_count    (candidate_count),
    .tracker_idle       (tracker_idle),
    .flush              (flush),
    .trailer_request    (trailer_request),
    .trailer_status     (trailer_status),
    .trailer_bound_used (trailer_bound_used),
    .trailer_done       (trailer_done)
  );

  // ==========================================================================
  //  Model store and point decode
  // ==========================================================================

  logic [127:0]                        points;
  logic [PYRAMID_BANKS-1:0]            bank_read;
  logic [PYRAMID_BANKS-1:0][8:0]       bank_address;
  logic                                address_valid;
  logic [2:0]                          address_slot;
  logic                                address_first;
  logic [ENGINES-1:0][3:0]             row_select;
  logic [ENGINES-1:0]                  odd_first;
  logic [ENGINES-1:0][2:0]             byte_offset;
  logic [ENGINES-1:0]                  even_enable;
  logic [ENGINES-1:0]                  odd_enable;
  logic [ENGINES-1:0][6:0]             direction;

  model_store u_model_store (
    .clk          (model_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .read_enable  (model_read),
    .read_entry   (model_read_entry),
    .points       (points),
    .model_write  (model_write),
    .model_entry  (model_entry),
    .model_data   (model_data),
    .write_busy   (model_write_busy),
    .bist_select  (bist_select[GROUP_MODEL]),
    .bist_enable  (bist_enable[GROUP_MODEL]),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare & bist_select[GROUP_MODEL]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11:8])
  );

  point_decode u_point_decode (
    .clk           (decode_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid),
    .decode_slot   (decode_slot),
    .decode_first  (decode_first),
    .decode_x0     (decode_x0),
    .decode_y      (decode_y),
    .points        (points),
    .width_words   (width_words),
    .height_rows   (height_rows),
    .half_words    (half_words),
    .level_base    (level_base),
    .bank_read     (bank_read),
    .bank_address  (bank_address),
    .address_valid (address_valid),
    .address_slot  (address_slot),
    .address_first (address_first),
    .row_select    (row_select),
    .odd_first     (odd_first),
    .byte_offset   (byte_offset),
    .even_enable   (even_enable),
    .odd_enable    (odd_enable),
    .direction     (direction)
  );

  // ==========================================================================
  //  Pyramid store and crossbar
  // ==========================================================================

  logic [PYRAMID_BANKS-1:0]            bank_loaded;
  logic [PYRAMID_BANKS-1:0][63:0]      bank_data;
  logic                                span_valid;
  logic                                span_first;
  logic [ENGINES-1:0][63:0]            span;
  logic [ENGINES-1:0][6:0]             span_direction;

  pyramid_store u_pyramid_store (
    .clk          (pyramid_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_loaded  (bank_loaded),
    .bank_data    (bank_data),
    .roi_write    (roi_write),
    .roi_level    (roi_level),
    .roi_row      (roi_row),
    .roi_word     (roi_word),
    .roi_data     (roi_data),
    .roi_words    (config_live.roi_words),
    .write_busy   (pyramid_write_busy),
    .bist_select  (bist_select[GROUP_PYRAMID]),
    .bist_enable  (bist_enable[GROUP_PYRAMID]),
    .bist_write   (bist_write),
    .bist_address (bist_address[8:0]),
    .bist_data    (bist_data),
    .bist_compare (bist_compare & bist_select[GROUP_PYRAMID]),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7:0])
  );

  bank_crossbar u_bank_crossbar (
    .clk            (crossbar_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .address_valid  (address_valid),
    .address_slot   (address_slot),
    .address_first  (address_first),
    .row_select     (row_select),
    .odd_first      (odd_first),
    .byte_offset    (byte_offset),
    .even_enable    (even_enable),
    .odd_enable     (odd_enable),
    .direction      (direction),
    .bank_loaded    (bank_loaded),
    .bank_data      (bank_data),
    .span_valid     (span_valid),
    .span_slot      (span_slot),
    .span_first     (span_first),
    .span           (span),
    .span_direction (span_direction)
  );

  // ==========================================================================
  //  Point engines
  // ==========================================================================

  logic [ENGINES-1:0][POSITIONS-1:0][7:0] score;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    point_engine u_point_engine (
      .clk        (engine_clk),
      .scan_en    (scan_en),
      .span_valid (span_valid),
      .span       (span[engine]),
      .direction  (span_direction[engine]),
      .score      (score[engine])
    );
  end

  // ==========================================================================
  //  Adders and bound
  // ==========================================================================

  logic                                   previous_clk;
  logic [SLOTS-1:0]                       context_clk;
  logic signed [SCORE_BITS:0]             limit;
  logic [POSITIONS-1:0]                   below;
  logic [POSITIONS-1:0][SCORE_BITS-1:0]   totals;
  logic                                   job_end;
  logic                                   job_completed;

  bound_unit u_bound_unit (
    .clk           (adder_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .bound_enable  (bound_enable),
    .threshold     (threshold),
    .span_valid    (span_valid),
    .span_slot     (span_slot),
    .entries_left  (entries_left),
    .previous_clk  (previous_clk),
    .context_clk   (context_clk),
    .limit         (limit),
    .below         (below),
    .job_end       (job_end),
    .job_completed (job_completed),
    .job_slot      (job_slot),
    .slot_stop     (slot_stop)
  );

  for (genvar position = 0; position < POSITIONS; position++) begin : g_adder
    logic [ENGINES-1:0][7:0] position_score;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_score
      assign position_score[engine] = score[engine][position];
    end

    score_adder u_score_adder (
      .previous_clk (previous_clk),
      .context_clk  (context_clk),
      .span_slot    (span_slot),
      .span_first   (span_first),
      .score        (position_score),
      .limit        (limit),
      .total        (totals[position]),
      .below        (below[position])
    );
  end

  // ==========================================================================
  //  Candidate tracker
  // ==========================================================================

  candidate_tracker u_candidate_tracker (
    .clk                (tracker_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .level              (level),
    .threshold          (threshold),
    .context_ready      (context_ready),
    .context_next       (context_next),
    .context_open       (context_open),
    .job_start          (job_start),
    .job_context        (job_context),
    .context_close      (context_close),
    .job_end            (job_end),
    .job_completed      (job_completed),
    .end_context        (end_context),
    .end_x0             (end_x0),
    .end_y              (end_y),
    .end_rotation       (end_rotation),
    .end_scale          (end_scale),
    .totals             (totals),
    .fetch_read         (fetch_read),
    .fetch_index        (fetch_index),
    .candidate_valid    (candidate_valid),
    .candidate_x        (candidate_x),
    .candidate_y        (candidate_y),
    .candidate_rotation (candidate_rotation),
    .candidate_scale    (candidate_scale),
    .candidate_count    (candidate_count),
    .tracker_idle       (tracker_idle),
    .flush              (flush),
    .trailer_request    (trailer_request),
    .trailer_status     (trailer_status),
    .trailer_bound_used (trailer_bound_used),
    .trailer_done       (trailer_done),
    .result_push        (result_push),
    .result_data        (result_data),
    .result_last        (result_last),
    .result_pop         (result_pop),
    .bist_select        (bist_select[GROUP_CANDIDATE]),
    .bist_enable        (bist_enable[GROUP_CANDIDATE]),
    .bist_write         (bist_write),
    .bist_address       (bist_address[7:0]),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare & bist_select[GROUP_CANDIDATE]),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (bist_fail[13:12])
  );

endmodule
