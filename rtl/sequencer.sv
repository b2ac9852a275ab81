// ============================================================================
//  sequencer.sv   search control, job slots and entry issue
// ============================================================================

module sequencer
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Commands
  input  search_config_t                       config_live,
  input  logic                                 start,
  input  logic                                 abort,
  input  logic                                 roi_valid,
  input  logic                                 model_valid,
  output logic                                 search_busy,
  output logic                                 start_hold,

  // Issue stage
  output logic                                 model_read,
  output logic [ENTRY_BITS-1:0]                model_entry,

  // Decode stage
  output logic                                 decode_valid,
  output logic [2:0]                           decode_slot,
  output logic                                 decode_first,
  output logic [7:0]                           decode_x0,
  output logic [6:0]                           decode_y,

  // Level in progress
  output logic [1:0]                           level,
  output logic [4:0]                           width_words,
  output logic [7:0]                           height_rows,
  output logic [3:0]                           half_words,
  output logic [8:0]                           level_base,
  output logic signed [SCORE_BITS-1:0]         threshold,
  output logic                                 bound_enable,

  // Bound
  input  logic [2:0]                           left_slot,
  output logic [10:0]                          entries_left,
  input  logic                                 slot_stop,

  // Tracker contexts
  input  logic                                 context_ready,
  input  logic [2:0]                           context_next,
  output logic                                 context_open,
  output logic                                 job_start,
  output logic [2:0]                           job_context,
  output logic                                 context_close,
  input  logic [2:0]                           end_slot,
  output logic [2:0]                           end_context,
  output logic [7:0]                           end_x0,
  output logic [6:0]                           end_y,
  output logic [6:0]                           end_rotation,
  output logic [2:0]                           end_scale,

  // Candidates of the level above
  output logic                                 fetch_read,
  output logic [7:0]                           fetch_index,
  input  logic                                 candidate_valid,
  input  logic [7:0]                           candidate_x,
  input  logic [6:0]                           candidate_y,
  input  logic [6:0]                           candidate_rotation,
  input  logic [2:0]                           candidate_scale,
  input  logic [7:0]                           candidate_count,

  // End of search
  input  logic                                 tracker_idle,
  output logic                                 flush,
  output logic                                 trailer_request,
  output logic [6:0]                           trailer_status,
  output logic                                 trailer_bound_used,
  input  logic                                 trailer_done
);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_CHECK,
    SEARCH_LEVEL,
    SEARCH_RUN,
    SEARCH_DRAIN,
    SEARCH_TRAILER
  } search_state_t;

  search_state_t search_state;

  // ==========================================================================
  //  Configuration snapshot
  // ==========================================================================

  logic           snapshot_clk;
  search_config_t settings;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start && (search_state == SEARCH_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    settings <= config_live;
  end

  // ==========================================================================
  //  Job generator
  // ==========================================================================

  logic                  check_start;
  logic                  check_done;
  logic                  pose_refused;
  logic                  level_start;
  logic                  level_issued;
  logic                  job_take;
  logic                  job_valid;
  logic [ENTRY_BITS-1:0] job_first;
  logic [7:0]            job_x0;
  logic [6:0]            job_y;
  logic [6:0]            job_rotation;
  logic [2:0]            job_scale;
  logic                  job_opens;
  logic                  job_closes;

  // The check starts a cycle after the start, when the snapshot is taken
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      check_start <= 1'b0;
    end else begin
      check_start <= start && (search_state == SEARCH_IDLE);
    end
  end

  assign level_start = search_state == SEARCH_LEVEL;

  job_generator u_job_generator (
    .clk                (clk),
    .reset_n            (reset_n),
    .check_start        (check_start),
    .check_done         (check_done),
    .pose_refused       (pose_refused),
    .rotations          (settings.rotations),
    .scales             (settings.scales),
    .pose_entries       (settings.pose_entries),
    .model_base         (settings.model_base),
    .level_start        (level_start),
    .halt               (flush),
    .level              (level),
    .width_words        (width_words),
    .height_rows        (height_rows),
    .candidate_count    (candidate_count),
    .level_issued       (level_issued),
    .fetch_read         (fetch_read),
    .fetch_index        (fetch_index),
    .candidate_valid    (candidate_valid),
    .candidate_x        (candidate_x),
    .candidate_y        (candidate_y),
    .candidate_rotation (candidate_rotation),
    .candidate_scale    (candidate_scale),
    .job_take           (job_take),
    .job_valid          (job_valid),
    .job_first          (job_first),
    .job_x0             (job_x0),
    .job_y              (job_y),
    .job_rotation       (job_rotation),
    .job_scale          (job_scale),
    .job_opens          (job_opens),
    .job_closes         (job_closes)
  );

  // ==========================================================================
  //  Start checks
  // ==========================================================================

  // A refused start is decided in its own cycle from the live registers, so
  // that its trailer leaves before the packets behind it are counted and the
  // next START finds the sequencer idle.
  logic                    shape_legal;
  logic [11:0]             pose_count;
  logic [LEVELS-1:0]       level_fits;
  logic                    poses_fit;
  logic                    start_refused;
  logic [LEVELS-1:0][22:0] table_end;

  assign shape_legal = (config_live.rotations != 8'd0) && (config_live.rotations <= 8'd128)
                    && (config_live.scales != 4'd0) && (config_live.scales <= 4'd8);
  assign pose_count  = 12'(config_live.rotations) * 12'(config_live.scales);

  for (genvar check = 0; check < LEVELS; check++) begin : g_level_fits
    assign table_end[check]  = 23'(config_live.model_base[check])
                             + 23'(pose_count[10:0]) * 23'(config_live.pose_entries[check]);
    assign level_fits[check] = (config_live.pose_entries[check] != 12'd0)
                            && (config_live.pose_entries[check] <= 12'd2048)
                            && (table_end[check] <= 23'd2048);
  end

  assign poses_fit     = shape_legal && (&level_fits);
  assign start_refused = !roi_valid || !model_valid || !poses_fit;

  // ==========================================================================
  //  Search control
  // ==========================================================================

  logic       refused_roi;
  logic       refused_model;
  logic       refused_poses;
  logic       start_dropped;
  logic       abort_pending;
  logic       aborted;
  logic [3:0] drain_count;
  logic       level_finished;

  assign level_finished = level_issued && tracker_idle;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_state  <= SEARCH_IDLE;
      level         <= 2'd2;
      refused_roi   <= 1'b0;
      refused_model <= 1'b0;
      refused_poses <= 1'b0;
      start_dropped <= 1'b0;
      abort_pending <= 1'b0;
      aborted       <= 1'b0;
      drain_count   <= '0;
    end else begin
      if (start && (search_state != SEARCH_IDLE)) begin
        start_dropped <= 1'b1;
      end

      case (search_state)
        // A refused start waits in the trailer state only while the
        // result FIFO has no credit for its trailer
        SEARCH_IDLE: begin
          if (start) begin
            refused_roi   <= !roi_valid;
            refused_model <= !model_valid;
            refused_poses <= !poses_fit;
            start_dropped <= 1'b0;
            abort_pending <= abort;
            aborted       <= 1'b0;
            if (!start_refused) begin
              search_state <= SEARCH_CHECK;
            end else if (!trailer_done) begin
              search_state <= SEARCH_TRAILER;
            end
          end
        end

        // The walk computes the scale strides of the pose table. An empty
        // ROI, the reset value of ROI_SIZE, gives the top level no job, and
        // the search ends at once.
        SEARCH_CHECK: begin
          if (abort) begin
            abort_pending <= 1'b1;
          end
          if (check_done) begin
            if (abort || abort_pending) begin
              search_state <= SEARCH_TRAILER;
              aborted      <= 1'b1;
            end else if ((settings.roi_words == 5'd0) || (settings.roi_rows == 8'd0)) begin
              search_state <= SEARCH_TRAILER;
            end else begin
              search_state <= SEARCH_LEVEL;
              level        <= 2'd2;
            end
          end
        end

        SEARCH_LEVEL: begin
          search_state <= abort ? SEARCH_DRAIN : SEARCH_RUN;
          drain_count  <= '0;
        end

        SEARCH_RUN: begin
          if (abort) begin
            search_state <= SEARCH_DRAIN;
            drain_count  <= '0;
          end else if (level_finished) begin
            if (level == 2'd0) begin
              search_state <= SEARCH_TRAILER;
            end else begin
              search_state <= SEARCH_LEVEL;
              level        <= level - 2'd1;
            end
          end
        end

        // Entries in flight leave the pipeline within 16 cycles
        SEARCH_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd15) begin
            search_state <= SEARCH_TRAILER;
            aborted      <= 1'b1;
          end
        end

        SEARCH_TRAILER: begin
          if (trailer_done) begin
            search_state <= SEARCH_IDLE;
          end
        end

        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  assign search_busy     = search_state != SEARCH_IDLE;

  // A refused start's trailer that waits for room holds the next START in
  // the input, which would otherwise be taken as dropped by a search
  assign start_hold      = (search_state == SEARCH_TRAILER) && (refused_roi || refused_model || refused_poses);
  assign flush           = (search_state == SEARCH_DRAIN) || ((search_state == SEARCH_TRAILER) && aborted);
  assign trailer_request = (search_state == SEARCH_TRAILER)
                        || ((search_state == SEARCH_IDLE) && start && start_refused);

  // START_DROPPED, REFUSED_POSES, REFUSED_MODEL, REFUSED_ROI, RESET, ABORTED, DONE.
  // A START in the cycle in which the trailer is queued belongs to it.
  always_comb begin
    if (search_state == SEARCH_IDLE) begin
      trailer_status = {1'b0, !poses_fit, !model_valid, !roi_valid, 3'b000};
    end else begin
      trailer_status = {
        start_dropped || start,
        refused_poses,
        refused_model,
        refused_roi,
        1'b0,
        aborted,
        !(refused_roi || refused_model || refused_poses || aborted)
      };
    end
  end

  // BOUND_USED is the snapshot's BOUND_ENABLE on the trailer of a search
  // that ran, DONE or ABORTED
  assign trailer_bound_used = settings.bound_enable && (trailer_status[1] || trailer_status[0]);

  // ==========================================================================
  //  Level geometry
  // ==========================================================================

  logic [10:0] level_entries;

  always_ff @(posedge clk) begin
    if (search_state == SEARCH_LEVEL) begin
      width_words   <= settings.roi_words >> level;
      height_rows   <= settings.roi_rows >> level;
      half_words    <= 4'(((settings.roi_words >> level) + 5'd1) >> 1);
      bound_enable  <= settings.bound_enable;
      case (level)
        2'd2: begin
          level_base    <= 9'd480;
          threshold     <= settings.threshold[2];
          level_entries <= settings.pose_entries[2][10:0];
        end
        2'd1: begin
          level_base    <= 9'd384;
          threshold     <= settings.threshold[1];
          level_entries <= settings.pose_entries[1][10:0];
        end
        default: begin
          level_base    <= 9'd0;
          threshold     <= settings.threshold[0];
          level_entries <= settings.pose_entries[0][10:0];
        end
      endcase
    end
  end

  // ==========================================================================
  //  Job slots
  // ==========================================================================

  logic [2:0]            issue_slot;
  logic [2:0]            following_slot;
  logic                  continue_ready;
  logic [ENTRY_BITS-1:0] continue_entry;
  logic [10:0]           continue_left;
  logic                  issue_continue;
  logic                  issue_new;
  logic [2:0]            current_context;

  logic [ENTRY_BITS-1:0] slot_entry    [SLOTS];
  logic [10:0]           slot_left     [SLOTS];
  logic [7:0]            slot_x0       [SLOTS];
  logic [6:0]            slot_y        [SLOTS];
  logic [6:0]            slot_rotation [SLOTS];
  logic [2:0]            slot_scale    [SLOTS];
  logic [2:0]            slot_context  [SLOTS];

  assign following_slot = issue_slot + 3'd1;

  // The next slot's state is read a cycle early, so the issue stage only
  // chooses between it and the generator's job.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_slot     <= '0;
      continue_ready <= 1'b0;
    end else begin
      issue_slot     <= following_slot;
      continue_ready <= slot_left[following_slot] != 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    continue_entry <= slot_entry[following_slot];
    continue_left  <= slot_left[following_slot];
  end

  // ==========================================================================
  //  Issue stage
  // ==========================================================================

  assign issue_continue = continue_ready && !slot_stop && (search_state == SEARCH_RUN);
  assign issue_new      = !issue_continue && job_valid && (search_state == SEARCH_RUN) && (!job_opens || context_ready);
  assign job_take       = issue_new;

  assign model_read  = issue_continue || issue_new;
  assign model_entry = issue_continue ? continue_entry : job_first;

  assign context_open  = issue_new && job_opens;
  assign job_start     = issue_new;
  assign job_context   = job_opens ? context_next : current_context;
  assign context_close = issue_new && job_closes;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_context <= '0;
    end else if (context_open) begin
      current_context <= context_next;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (((issue_slot == 3'(slot)) && (model_read || continue_ready)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ENTRY_BITS-1:0] entry;
    logic [10:0]           left;
    logic [7:0]            x0;
    logic [6:0]            y;
    logic [6:0]            rotation;
    logic [2:0]            scale;
    logic [2:0]            group;

    // A slot whose job ended or stopped is emptied at its turn
    always_ff @(posedge slot_clk or negedge reset_n) begin
      if (!reset_n) begin
        left <= '0;
      end else if (issue_new) begin
        left <= level_entries - 11'd1;
      end else if (issue_continue) begin
        left <= continue_left - 11'd1;
      end else begin
        left <= '0;
      end
    end

    always_ff @(posedge slot_clk) begin
      entry <= model_entry + 11'd1;
      if (issue_new) begin
        x0       <= job_x0;
        y        <= job_y;
        rotation <= job_rotation;
        scale    <= job_scale;
        group    <= job_context;
      end
    end

    assign slot_entry[slot]    = entry;
    assign slot_left[slot]     = left;
    assign slot_x0[slot]       = x0;
    assign slot_y[slot]        = y;
    assign slot_rotation[slot] = rotation;
    assign slot_scale[slot]    = scale;
    assign slot_context[slot]  = group;
  end

  // ==========================================================================
  //  Read and decode stages
  // ==========================================================================

  logic       read_valid;
  logic [2:0] read_slot;
  logic       read_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid   <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      read_valid   <= model_read;
      decode_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot    <= issue_slot;
    read_first   <= issue_new;
    decode_slot  <= read_slot;
    decode_first <= read_first;
    decode_x0    <= slot_x0[read_slot];
    decode_y     <= slot_y[read_slot];
  end

  // ==========================================================================
  //  Slot read ports
  // ==========================================================================

  assign entries_left = slot_left[left_slot];
  assign end_context  = slot_context[end_slot];
  assign end_x0       = slot_x0[end_slot];
  assign end_y        = slot_y[end_slot];
  assign end_rotation = slot_rotation[end_slot];
  assign end_scale    = slot_scale[end_slot];

  // ==========================================================================
  //  Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(slot_stop && issue_continue))
        else $error("sequencer: stopped job issued another entry");
      assert (!model_read || (search_state == SEARCH_RUN))
        else $error("sequencer: model read outside a running search");
      assert (!((search_state == SEARCH_CHECK) && check_done && pose_refused))
        else $error("sequencer: pose table passed the start check but failed the walk");
      assert (!(start && start_hold))
        else $error("sequencer: START taken while a refused start's trailer waits");
    end
  end

endmodule
