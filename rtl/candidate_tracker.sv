// ============================================================================
//  candidate_tracker.sv   best per group, candidate stores and results
// ============================================================================

module candidate_tracker
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [1:0]                           level,
  input  logic signed [SCORE_BITS-1:0]         threshold,

  // Context allocation and job issue
  output logic                                 context_ready,
  output logic [2:0]                           context_next,
  input  logic                                 context_open,
  input  logic                                 job_start,
  input  logic [2:0]                           job_context,
  input  logic                                 context_close,

  // Job end
  input  logic                                 job_end,
  input  logic                                 job_completed,
  input  logic [2:0]                           end_context,
  input  logic [7:0]                           end_x0,
  input  logic [6:0]                           end_y,
  input  logic [6:0]                           end_rotation,
  input  logic [2:0]                           end_scale,
  input  logic [POSITIONS-1:0][SCORE_BITS-1:0] totals,

  // Candidates of the level above
  input  logic                                 fetch_read,
  input  logic [7:0]                           fetch_index,
  output logic                                 candidate_valid,
  output logic [7:0]                           candidate_x,
  output logic [6:0]                           candidate_y,
  output logic [6:0]                           candidate_rotation,
  output logic [2:0]                           candidate_scale,
  output logic [7:0]                           candidate_count,

  // End of search
  output logic                                 tracker_idle,
  input  logic                                 flush,
  input  logic                                 trailer_request,
  input  logic [6:0]                           trailer_status,
  input  logic                                 trailer_bound_used,
  output logic                                 trailer_done,

  // Result FIFO
  output logic                                 result_push,
  output logic [63:0]                          result_data,
  output logic                                 result_last,
  input  logic                                 result_pop,

  // Memory BIST
  input  logic                                 bist_select,
  input  logic                                 bist_enable,
  input  logic                                 bist_write,
  input  logic [7:0]                           bist_address,
  input  logic                                 bist_data,
  input  logic                                 bist_compare,
  input  logic                                 bist_expect,
  input  logic                                 bist_clear,
  output logic [CANDIDATE_BANKS-1:0]           bist_fail
);

  // ==========================================================================
  //  Best position of an ended job
  // ==========================================================================

  // Completed jobs of one group end in issue order, because every job of a
  // level has the same entry count and a running job never waits. Keeping
  // the held best on an equal score therefore keeps the first job.

  logic                                 ended_clk;
  logic                                 ended_valid;
  logic                                 ended_completed;
  logic [2:0]                           ended_context;
  logic [7:0]                           ended_x0;
  logic [6:0]                           ended_y;
  logic [6:0]                           ended_rotation;
  logic [2:0]                           ended_scale;
  logic signed [SCORE_BITS-1:0]         ended_sum [POSITIONS];

  clock_gate u_ended_gate (
    .clk         (clk),
    .enable      (job_end),
    .test_enable (scan_en),
    .gated_clk   (ended_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ended_valid <= 1'b0;
    end else begin
      ended_valid <= job_end;
    end
  end

  always_ff @(posedge ended_clk) begin
    ended_completed <= job_completed;
    ended_context   <= end_context;
    ended_x0        <= end_x0;
    ended_y         <= end_y;
    ended_rotation  <= end_rotation;
    ended_scale     <= end_scale;
    for (int position = 0; position < POSITIONS; position++) begin
      ended_sum[position] <= totals[position];
    end
  end

  // Pass and first round, the lower position wins a tie
  logic [3:0]                   pair_pass;
  logic signed [SCORE_BITS-1:0] pair_score [4];
  logic [2:0]                   pair_position [4];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      logic left_pass;
      logic right_pass;
      left_pass  = ended_completed && (ended_sum[2*pair] >= threshold);
      right_pass = ended_completed && (ended_sum[2*pair + 1] >= threshold);
      if (right_pass && (!left_pass || (ended_sum[2*pair + 1] > ended_sum[2*pair]))) begin
        pair_pass[pair]     = 1'b1;
        pair_score[pair]    = ended_sum[2*pair + 1];
        pair_position[pair] = 3'(2*pair + 1);
      end else begin
        pair_pass[pair]     = left_pass;
        pair_score[pair]    = ended_sum[2*pair];
        pair_position[pair] = 3'(2*pair);
      end
    end
  end

  logic                         round_clk;
  logic                         round_valid;
  logic [2:0]                   round_context;
  logic [7:0]                   round_x0;
  logic [6:0]                   round_y;
  logic [6:0]                   round_rotation;
  logic [2:0]                   round_scale;
  logic [3:0]                   round_pass;
  logic signed [SCORE_BITS-1:0] round_score [4];
  logic [2:0]                   round_position [4];

  clock_gate u_round_gate (
    .clk         (clk),
    .enable      (ended_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= ended_valid;
    end
  end

  always_ff @(posedge round_clk) begin
    round_context  <= ended_context;
    round_x0       <= ended_x0;
    round_y        <= ended_y;
    round_rotation <= ended_rotation;
    round_scale    <= ended_scale;
    round_pass     <= pair_pass;
    round_score    <= pair_score;
    round_position <= pair_position;
  end

  // Second and final rounds
  logic                         half_pass [2];
  logic signed [SCORE_BITS-1:0] half_score [2];
  logic [2:0]                   half_position [2];
  logic                         job_pass;
  logic signed [SCORE_BITS-1:0] job_score;
  logic [2:0]                   job_position;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (round_pass[2*half + 1] && (!round_pass[2*half] || (round_score[2*half + 1] > round_score[2*half]))) begin
        half_pass[half]     = 1'b1;
        half_score[half]    = round_score[2*half + 1];
        half_position[half] = round_position[2*half + 1];
      end else begin
        half_pass[half]     = round_pass[2*half];
        half_score[half]    = round_score[2*half];
        half_position[half] = round_position[2*half];
      end
    end
    if (half_pass[1] && (!half_pass[0] || (half_score[1] > half_score[0]))) begin
      job_pass     = 1'b1;
      job_score    = half_score[1];
      job_position = half_position[1];
    end else begin
      job_pass     = half_pass[0];
      job_score    = half_score[0];
      job_position = half_position[0];
    end
  end

  logic                         best_clk;
  logic                         best_valid;
  logic [2:0]                   best_context;
  logic                         best_pass;
  logic signed [SCORE_BITS-1:0] best_score;
  logic [7:0]                   best_x;
  logic [6:0]                   best_y;
  logic [6:0]                   best_rotation;
  logic [2:0]                   best_scale;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= round_valid;
    end
  end

  always_ff @(posedge best_clk) begin
    best_context  <= round_context;
    best_pass     <= job_pass;
    best_score    <= job_score;
    best_x        <= round_x0 + 8'(job_position);
    best_y        <= round_y;
    best_rotation <= round_rotation;
    best_scale    <= round_scale;
  end

  // ==========================================================================
  //  Group contexts
  // ==========================================================================

  logic [2:0]                   head;
  logic [2:0]                   tail;
  logic [3:0]                   open_count;
  logic [3:0]                   credits;
  logic [3:0]                   reserved;
  logic                         retire;
  logic                         retire_result;

  logic [7:0]                   context_busy;
  logic [7:0]                   context_issued;
  logic [7:0]                   context_reserved;
  logic [3:0]                   context_running [8];
  logic [7:0]                   context_found;
  logic signed [SCORE_BITS-1:0] context_score [8];
  logic [7:0]                   context_x [8];
  logic [6:0]                   context_y [8];
  logic [6:0]                   context_rotation [8];
  logic [2:0]                   context_scale [8];

  // A level-0 group reserves a credit for its result and opens only while
  // two credits are free. The reservation is released at retirement, a
  // cycle before the beat takes its credit.
  assign context_next  = head;
  assign context_ready = (open_count != 4'd8) && ((level != 2'd0) || (credits - reserved >= 4'd2));

  for (genvar group = 0; group < 8; group++) begin : g_context
    logic opening;
    logic starting;
    logic ending;
    logic improving;
    logic retiring;
    logic found_clk;

    assign opening   = context_open && (head == 3'(group));
    assign starting  = job_start && (job_context == 3'(group));
    assign ending    = best_valid && (best_context == 3'(group));
    assign improving = ending && best_pass && (!context_found[group] || (best_score > context_score[group]));
    assign retiring  = retire && (tail == 3'(group));

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        context_busy[group]     <= 1'b0;
        context_issued[group]   <= 1'b0;
        context_reserved[group] <= 1'b0;
        context_running[group]  <= '0;
        context_found[group]    <= 1'b0;
      end else if (flush) begin
        context_busy[group]     <= 1'b0;
        context_issued[group]   <= 1'b0;
        context_reserved[group] <= 1'b0;
        context_running[group]  <= '0;
        context_found[group]    <= 1'b0;
      end else begin
        if (opening) begin
          context_busy[group]     <= 1'b1;
          context_issued[group]   <= 1'b0;
          context_reserved[group] <= level == 2'd0;
          context_found[group]    <= 1'b0;
        end else if (retiring) begin
          context_busy[group]     <= 1'b0;
          context_reserved[group] <= 1'b0;
        end else if (improving) begin
          context_found[group]    <= 1'b1;
        end
        if (context_close && (job_context == 3'(group))) begin
          context_issued[group] <= 1'b1;
        end
        context_running[group] <= (opening ? 4'd0 : context_running[group]) + 4'(starting) - 4'(ending);
      end
    end

    clock_gate u_found_gate (
      .clk         (clk),
      .enable      (improving),
      .test_enable (scan_en),
      .gated_clk   (found_clk)
    );

    logic signed [SCORE_BITS-1:0] found_score;
    logic [7:0]                   found_x;
    logic [6:0]                   found_y;
    logic [6:0]                   found_rotation;
    logic [2:0]                   found_scale;

    always_ff @(posedge found_clk) begin
      found_score    <= best_score;
      found_x        <= best_x;
      found_y        <= best_y;
      found_rotation <= best_rotation;
      found_scale    <= best_scale;
    end

    assign context_score[group]    = found_score;
    assign context_x[group]        = found_x;
    assign context_y[group]        = found_y;
    assign context_rotation[group] = found_rotation;
    assign context_scale[group]    = found_scale;
  end

  // ==========================================================================
  //  Retire in allocation order
  // ==========================================================================

  logic        write_pending;
  logic        write_store;
  logic [7:0]  write_address;
  logic [47:0] write_entry;
  logic [45:0] retire_entry;
  logic [7:0]  level2_count;
  logic [7:0]  level1_count;
  logic [7:0]  result_count;
  logic        trailer_push;
  logic        entry_clk;

  assign retire = !flush && context_busy[tail] && context_issued[tail] && (context_running[tail] == 4'd0);
  assign retire_result = retire && context_found[tail] && (level == 2'd0);

  // A trailer needs a credit that the beat pushed in this cycle leaves free
  assign trailer_push = trailer_request && (credits > 4'(result_push));
  assign trailer_done = trailer_push;

  // score, scale, rotation, y, x as in the result beat
  assign retire_entry = {context_score[tail], context_scale[tail], context_rotation[tail], context_y[tail], context_x[tail]};

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (retire || trailer_request),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head          <= '0;
      tail          <= '0;
      open_count    <= '0;
      write_pending <= 1'b0;
      result_push   <= 1'b0;
      result_last   <= 1'b0;
      level2_count  <= '0;
      level1_count  <= '0;
      result_count  <= '0;
    end else begin
      write_pending <= retire && context_found[tail] && (level != 2'd0);
      result_push   <= retire_result || trailer_push;
      result_last   <= !retire_result;

      if (flush) begin
        head       <= '0;
        tail       <= '0;
        open_count <= '0;
      end else begin
        if (context_open) begin
          head <= head + 3'd1;
        end
        if (retire) begin
          tail <= tail + 3'd1;
        end
        open_count <= open_count + 4'(context_open) - 4'(retire);
      end

      if (retire && context_found[tail]) begin
        case (level)
          2'd2:    level2_count <= level2_count + 8'd1;
          2'd1:    level1_count <= level1_count + 8'd1;
          default: result_count <= result_count + 8'd1;
        endcase
      end
      if (trailer_push) begin
        level2_count <= '0;
        level1_count <= '0;
        result_count <= '0;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    write_store   <= level == 2'd1;
    write_address <= (level == 2'd2) ? level2_count : level1_count;
    write_entry   <= {2'b01, retire_entry};
    if (retire) begin
      result_data <= {18'd0, retire_entry};
    end else begin
      result_data <= {1'b1, 23'd0, level2_count, level1_count, result_count, 8'd0, trailer_bound_used, trailer_status};
    end
  end

  assign tracker_idle    = (open_count == 4'd0) && !write_pending && !result_push;
  assign candidate_count = (level == 2'd0) ? level1_count : level2_count;

  // ==========================================================================
  //  Result credits
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits  <= 4'(RESULT_FIFO_DEPTH);
      reserved <= '0;
    end else begin
      credits  <= credits - 4'(result_push) + 4'(result_pop);
      if (flush) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + 4'(context_open && (level == 2'd0)) - 4'(retire && context_reserved[tail]);
      end
    end
  end

  // ==========================================================================
  //  Candidate stores
  // ==========================================================================

  // Level 2 writes store 0 and level 1 reads it; level 1 writes store 1 and
  // level 0 reads it.
  logic [CANDIDATE_BANKS-1:0]        store_enable;
  logic [CANDIDATE_BANKS-1:0]        store_write;
  logic [CANDIDATE_BANKS-1:0]        store_loaded;
  logic [CANDIDATE_BANKS-1:0][47:0]  store_dout;
  logic [CANDIDATE_BANKS-1:0][47:0]  store_data;
  logic [CANDIDATE_BANKS-1:0]        store_clk;
  logic [CANDIDATE_BANKS-1:0]        capture_clk;
  logic                              collar_clk;
  logic                              fetch_store;
  logic                              fetch_loaded;

  assign fetch_store = level == 2'd0;

  for (genvar store = 0; store < CANDIDATE_BANKS; store++) begin : g_store
    logic [7:0] address;

    assign store_write[store]  = write_pending && (write_store == 1'(store));
    assign store_enable[store] = (store_write[store] || (fetch_read && (fetch_store == 1'(store)))) && !bist_select;
    assign address             = store_write[store] ? write_address : fetch_index;

    clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (store_enable[store] || bist_enable),
      .test_enable (scan_en),
      .gated_clk   (store_clk[store])
    );

    sram_256x48 u_sram (
      .clk             (store_clk[store]),
      .enable          (store_enable[store]),
      .write           (store_write[store]),
      .address         (address),
      .write_data      (write_entry),
      .read_data       (store_dout[store]),
      .bist_select     (bist_select),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data ({48{bist_data}})
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        store_loaded[store] <= 1'b0;
      end else begin
        store_loaded[store] <= (store_enable[store] && !store_write[store]) || (bist_enable && !bist_write);
      end
    end

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (store_loaded[store]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[store])
    );

    logic [47:0] captured;

    always_ff @(posedge capture_clk[store]) begin
      captured <= store_dout[store];
    end

    assign store_data[store] = captured;

    mbist_collar #(.WIDTH(48)) u_collar (
      .clk           (collar_clk),
      .reset_n       (reset_n),
      .captured_data (store_data[store]),
      .bist_compare  (bist_compare),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .fail          (bist_fail[store])
    );
  end

  // Open during reset, so that the fail flags reset without a reset edge
  clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_compare || bist_clear || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // A fetched entry is in the capture register two cycles after the read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_loaded    <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      fetch_loaded    <= fetch_read && !bist_select;
      candidate_valid <= fetch_loaded;
    end
  end

  assign candidate_x        = store_data[fetch_store][7:0];
  assign candidate_y        = store_data[fetch_store][14:8];
  assign candidate_rotation = store_data[fetch_store][21:15];
  assign candidate_scale    = store_data[fetch_store][24:22];

  // ==========================================================================
  //  Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(bist_select && (|store_enable)))
        else $error("candidate_tracker: functional enable while the group is under BIST");
      assert (!(result_push && (credits == 4'd0)))
        else $error("candidate_tracker: result pushed without a credit");
      assert (credits <= 4'(RESULT_FIFO_DEPTH))
        else $error("candidate_tracker: more credits than FIFO entries");
      assert (!(context_open && (open_count == 4'd8)))
        else $error("candidate_tracker: context opened while all eight are busy");
    end
  end

endmodule
