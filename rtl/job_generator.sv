// ============================================================================
//  job_generator.sv   pose table check, block and refinement walk
// ============================================================================

module job_generator
  import uhuru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  // Pose table check at search start
  input  logic                                 check_start,
  output logic                                 check_done,
  output logic                                 pose_refused,

  // Search configuration
  input  logic [7:0]                           rotations,
  input  logic [3:0]                           scales,
  input  logic [LEVELS-1:0][11:0]              pose_entries,
  input  logic [LEVELS-1:0][10:0]              model_base,

  // Level walk
  input  logic                                 level_start,
  input  logic                                 halt,
  input  logic [1:0]                           level,
  input  logic [4:0]                           width_words,
  input  logic [7:0]                           height_rows,
  input  logic [7:0]                           candidate_count,
  output logic                                 level_issued,

  // Candidates of the level above
  output logic                                 fetch_read,
  output logic [7:0]                           fetch_index,
  input  logic                                 candidate_valid,
  input  logic [7:0]                           candidate_x,
  input  logic [6:0]                           candidate_y,
  input  logic [6:0]                           candidate_rotation,
  input  logic [2:0]                           candidate_scale,

  // Next job
  input  logic                                 job_take,
  output logic                                 job_valid,
  output logic [ENTRY_BITS-1:0]                job_first,
  output logic [7:0]                           job_x0,
  output logic [6:0]                           job_y,
  output logic [6:0]                           job_rotation,
  output logic [2:0]                           job_scale,
  output logic                                 job_opens,
  output logic                                 job_closes
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_CHECK,
    WALK_BLOCKS,
    WALK_FETCH,
    WALK_SETUP,
    WALK_GROUP,
    WALK_DONE
  } walk_state_t;

  walk_state_t walk_state;

  // ==========================================================================
  //  Shift-add multiplier
  // ==========================================================================

  logic        multiply_load;
  logic [21:0] multiply_operand;
  logic [7:0]  multiply_factor;
  logic [21:0] product;
  logic [21:0] multiplicand;
  logic [7:0]  multiplier;
  logic        product_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      multiplier <= '0;
    end else if (multiply_load) begin
      multiplier <= multiply_factor;
    end else begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      product      <= '0;
      multiplicand <= multiply_operand;
    end else if (multiplier != 8'd0) begin
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  assign product_ready = multiplier == 8'd0;

  // ==========================================================================
  //  Level constants
  // ==========================================================================

  logic [1:0]              check_level;
  logic [1:0]              check_step;
  logic [LEVELS-1:0][11:0] scale_stride;
  logic [11:0]             check_entries;
  logic [10:0]             check_base;
  logic [11:0]             entries;
  logic [10:0]             entry_base;
  logic [11:0]             stride;

  always_comb begin
    case (check_level)
      2'd2: begin
        check_entries = pose_entries[2];
        check_base    = model_base[2];
      end
      2'd1: begin
        check_entries = pose_entries[1];
        check_base    = model_base[1];
      end
      default: begin
        check_entries = pose_entries[0];
        check_base    = model_base[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (level_start) begin
      case (level)
        2'd2: begin
          entries    <= pose_entries[2];
          entry_base <= model_base[2];
          stride     <= scale_stride[2];
        end
        2'd1: begin
          entries    <= pose_entries[1];
          entry_base <= model_base[1];
          stride     <= scale_stride[1];
        end
        default: begin
          entries    <= pose_entries[0];
          entry_base <= model_base[0];
          stride     <= scale_stride[0];
        end
      endcase
    end
  end

  // ==========================================================================
  //  Refinement group
  // ==========================================================================

  logic [6:0]       row_last;
  logic [2:0]       scale_first;
  logic [2:0]       scale_last;
  logic [2:0][6:0]  group_rotation;
  logic [2:0][10:0] rotation_offset;
  logic [10:0]      scale_first_offset;
  logic [10:0]      scale_offset;
  logic [1:0]       rotation_index;
  logic [1:0]       setup_step;

  logic [6:0]       rotation_below;
  logic signed [9:0] left_edge;
  logic [7:0]       x0_last;

  assign rotation_below = (candidate_rotation == 7'd0) ? 7'(rotations - 8'd1) : candidate_rotation - 7'd1;
  assign left_edge      = $signed({1'b0, candidate_x, 1'b0}) - 10'sd3;
  assign x0_last        = {width_words, 3'b000} - 8'd8;

  // ==========================================================================
  //  Walk
  // ==========================================================================

  logic last_rotation;
  logic last_scale;
  logic last_block;
  logic last_row;
  logic group_end;

  assign last_rotation = 8'(job_rotation) + 8'd1 == rotations;
  assign last_scale    = 4'(job_scale) + 4'd1 == scales;
  assign last_block    = job_x0[7:3] + 5'd1 == width_words;
  assign last_row      = 8'(job_y) + 8'd1 == height_rows;
  assign group_end     = (rotation_index == 2'd2) && (job_scale == scale_last) && (job_y == row_last);

  assign job_closes   = (walk_state == WALK_BLOCKS) ? (last_rotation && last_scale) : group_end;
  assign level_issued = walk_state == WALK_DONE;
  assign check_done   = (walk_state == WALK_IDLE) && !check_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_state    <= WALK_IDLE;
      job_valid     <= 1'b0;
      fetch_read    <= 1'b0;
      multiply_load <= 1'b0;
      pose_refused  <= 1'b0;
    end else begin
      fetch_read    <= 1'b0;
      multiply_load <= 1'b0;

      if (halt) begin
        walk_state <= WALK_IDLE;
        job_valid  <= 1'b0;
      end else if (check_start) begin
        // Pose table: ROTATIONS x PE and then SCALES x that, for each level
        walk_state       <= WALK_CHECK;
        job_valid        <= 1'b0;
        check_level      <= 2'd2;
        check_step       <= 2'd0;
        multiply_load    <= 1'b1;
        multiply_operand <= 22'(pose_entries[2]);
        multiply_factor  <= rotations;
        pose_refused     <= (rotations == 8'd0) || (rotations > 8'd128) || (scales == 4'd0) || (scales > 4'd8);
      end else if (level_start) begin
        fetch_index <= '0;
        if (level == 2'd2) begin
          walk_state   <= WALK_BLOCKS;
          job_valid    <= 1'b1;
          job_first    <= model_base[2];
          job_x0       <= '0;
          job_y        <= '0;
          job_rotation <= '0;
          job_scale    <= '0;
          job_opens    <= 1'b1;
        end else if (candidate_count == 8'd0) begin
          walk_state <= WALK_DONE;
        end else begin
          walk_state <= WALK_FETCH;
          fetch_read <= 1'b1;
        end
      end else begin
        case (walk_state)

          WALK_IDLE: begin
          end

          WALK_CHECK: begin
            if (!multiply_load && product_ready) begin
              if (check_step == 2'd0) begin
                for (int check = 0; check < LEVELS; check++) begin
                  if (check_level == 2'(check)) begin
                    scale_stride[check] <= product[11:0];
                  end
                end
                check_step       <= 2'd1;
                multiply_load    <= 1'b1;
                multiply_operand <= product;
                multiply_factor  <= {4'd0, scales};
              end else begin
                if ((check_entries == 12'd0) || (check_entries > 12'd2048)
                    || (22'(check_base) + product > 22'd2048)) begin
                  pose_refused <= 1'b1;
                end
                if (check_level == 2'd0) begin
                  walk_state <= WALK_IDLE;
                end else begin
                  check_level      <= check_level - 2'd1;
                  check_step       <= 2'd0;
                  multiply_load    <= 1'b1;
                  multiply_operand <= 22'(check_level[1] ? pose_entries[1] : pose_entries[0]);
                  multiply_factor  <= rotations;
                end
              end
            end
          end

          // Top level: rows, blocks, then poses
          WALK_BLOCKS: begin
            if (job_take) begin
              job_opens <= 1'b0;
              if (!(last_rotation && last_scale)) begin
                job_first    <= job_first + entries[10:0];
                job_rotation <= last_rotation ? 7'd0 : job_rotation + 7'd1;
                job_scale    <= last_rotation ? job_scale + 3'd1 : job_scale;
              end else begin
                job_first    <= entry_base;
                job_rotation <= '0;
                job_scale    <= '0;
                job_opens    <= 1'b1;
                job_x0       <= last_block ? 8'd0 : job_x0 + 8'd8;
                job_y        <= last_block ? job_y + 7'd1 : job_y;
                if (last_block && last_row) begin
                  walk_state <= WALK_DONE;
                  job_valid  <= 1'b0;
                end
              end
            end
          end

          // Refinement: fetch the candidate, then set up its group
          WALK_FETCH: begin
            if (candidate_valid) begin
              walk_state        <= WALK_SETUP;
              setup_step        <= 2'd0;
              job_y             <= (candidate_y == 7'd0) ? 7'd0 : {candidate_y[5:0], 1'b0} - 7'd1;
              row_last          <= {candidate_y[5:0], 1'b1};
              scale_first       <= (candidate_scale == 3'd0) ? 3'd0 : candidate_scale - 3'd1;
              scale_last        <= (4'(candidate_scale) + 4'd1 == scales) ? candidate_scale : candidate_scale + 3'd1;
              group_rotation[0] <= rotation_below;
              if (left_edge < 10'sd0) begin
                job_x0 <= 8'd0;
              end else if (left_edge > $signed({2'b00, x0_last})) begin
                job_x0 <= x0_last;
              end else begin
                job_x0 <= left_edge[7:0];
              end
              multiply_load    <= 1'b1;
              multiply_operand <= 22'(entries);
              multiply_factor  <= {1'b0, rotation_below};
            end
          end

          WALK_SETUP: begin
            case (setup_step)
              2'd0: begin
                if (!multiply_load && product_ready) begin
                  setup_step         <= 2'd1;
                  rotation_offset[0] <= product[10:0];
                  multiply_load      <= 1'b1;
                  multiply_operand   <= 22'(stride);
                  multiply_factor    <= {5'd0, scale_first};
                end
              end
              2'd1: begin
                setup_step <= 2'd2;
                if (8'(group_rotation[0]) + 8'd1 == rotations) begin
                  group_rotation[1]  <= 7'd0;
                  rotation_offset[1] <= '0;
                end else begin
                  group_rotation[1]  <= group_rotation[0] + 7'd1;
                  rotation_offset[1] <= rotation_offset[0] + entries[10:0];
                end
              end
              default: begin
                if (8'(group_rotation[1]) + 8'd1 == rotations) begin
                  group_rotation[2]  <= 7'd0;
                  rotation_offset[2] <= '0;
                end else begin
                  group_rotation[2]  <= group_rotation[1] + 7'd1;
                  rotation_offset[2] <= rotation_offset[1] + entries[10:0];
                end
                if (!multiply_load && product_ready) begin
                  walk_state         <= WALK_GROUP;
                  scale_first_offset <= product[10:0];
                  scale_offset       <= product[10:0];
                  rotation_index     <= 2'd0;
                  job_scale          <= scale_first;
                  job_rotation       <= group_rotation[0];
                  job_first          <= entry_base + product[10:0] + rotation_offset[0];
                  job_opens          <= 1'b1;
                  job_valid          <= 1'b1;
                end
              end
            endcase
          end

          // Rows, then scales, then rotations r-1, r, r+1
          WALK_GROUP: begin
            if (job_take) begin
              job_opens <= 1'b0;
              if (rotation_index != 2'd2) begin
                rotation_index <= rotation_index + 2'd1;
                job_rotation   <= rotation_index[0] ? group_rotation[2] : group_rotation[1];
                job_first      <= entry_base + scale_offset + (rotation_index[0] ? rotation_offset[2] : rotation_offset[1]);
              end else if (job_scale != scale_last) begin
                rotation_index <= 2'd0;
                job_scale      <= job_scale + 3'd1;
                scale_offset   <= scale_offset + stride[10:0];
                job_rotation   <= group_rotation[0];
                job_first      <= entry_base + scale_offset + stride[10:0] + rotation_offset[0];
              end else if (job_y != row_last) begin
                rotation_index <= 2'd0;
                job_y          <= job_y + 7'd1;
                job_scale      <= scale_first;
                scale_offset   <= scale_first_offset;
                job_rotation   <= group_rotation[0];
                job_first      <= entry_base + scale_first_offset + rotation_offset[0];
              end else begin
                job_valid   <= 1'b0;
                fetch_index <= fetch_index + 8'd1;
                if (fetch_index + 8'd1 == candidate_count) begin
                  walk_state <= WALK_DONE;
                end else begin
                  walk_state <= WALK_FETCH;
                  fetch_read <= 1'b1;
                end
              end
            end
          end

          WALK_DONE: begin
          end

          default: begin
            walk_state <= WALK_IDLE;
          end

        endcase
      end
    end
  end

endmodule
