// ============================================================================
//  mbist.sv   March C- memory BIST controller
// ============================================================================

module mbist
  import uhuru_pkg::*;
(
  input  logic       clk,
  input  logic       mbist_clk,
  input  logic       reset_n,
  output logic       clock_enable,

  input  logic       bist_request,
  input  logic [2:0] bist_groups,

  input  logic       search_busy,
  input  logic       write_busy,
  input  logic       ingest_held,
  input  logic       start,
  output logic       bist_hold,
  output logic       bist_running,
  output logic       bist_done,
  input  logic [13:0] bist_fail,

  output logic [2:0] bist_select,
  output logic [2:0] bist_enable,
  output logic       bist_write,
  output logic [9:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_EXIT,
    STATE_FINISH
  } bist_state_t;

  // ==========================================================================
  //  Request from the TAP
  // ==========================================================================

  logic       request_sync;
  logic [2:0] groups_sync;
  logic [1:0] sync_fill;
  logic       sync_settled;

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (bist_request),
    .data_out (request_sync)
  );

  for (genvar group = 0; group < 3; group++) begin : g_groups_sync
    sync_2ff u_sync (
      .clk      (clk),
      .reset_n  (reset_n),
      .data_in  (bist_groups[group]),
      .data_out (groups_sync[group])
    );
  end

  // The synchronizers read low for two cycles after reset, which must not
  // count as the request seen low
  always_ff @(posedge mbist_clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_fill <= 2'b00;
    end else begin
      sync_fill <= {sync_fill[0], 1'b1};
    end
  end

  assign sync_settled = sync_fill[1];

  // ==========================================================================
  //  Start and abort
  // ==========================================================================

  bist_state_t state;
  logic        armed;
  logic        request_seen;
  logic        go;
  logic        lost;
  logic        aborting;
  logic        drain_wait;
  logic [2:0]  groups_left;
  logic [2:0]  first_group;
  logic [2:0]  next_group;

  // A new BIST needs the request seen low first, also after reset. The
  // request is acted on a cycle after it is seen, so that GROUPS has settled.
  assign go = state == STATE_IDLE
           && request_seen
           && request_sync
           && ingest_held
           && !search_busy
           && !write_busy
           && !start;

  assign lost = !request_sync;

  assign first_group[0] = groups_sync[0];
  assign first_group[1] = groups_sync[1] && !groups_sync[0];
  assign first_group[2] = groups_sync[2] && !groups_sync[1] && !groups_sync[0];

  assign next_group[0] = groups_left[0];
  assign next_group[1] = groups_left[1] && !groups_left[0];
  assign next_group[2] = groups_left[2] && !groups_left[1] && !groups_left[0];

  assign bist_hold = request_seen || bist_running;

  // ==========================================================================
  //  March sequence
  // ==========================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic       phase;
  logic [9:0] last_address;
  logic       element_down;
  logic       address_done;
  logic       final_operation;
  logic [2:0] element_next;
  logic       phase_next;
  logic [9:0] address_next;
  logic       write_next;
  logic       data_next;

  always_comb begin
    case (bist_select)
      3'b001:  last_address = 10'd511;
      3'b010:  last_address = 10'd1023;
      default: last_address = 10'd255;
    endcase
  end

  assign element_down    = element == 3'd3 || element == 3'd4;
  assign address_done    = element_down ? bist_address == 10'd0 : bist_address == last_address;
  assign final_operation = element == 3'd5 && address_done;

  always_comb begin
    element_next = element;
    phase_next   = 1'b0;
    address_next = bist_address;
    if (element != 3'd0 && element != 3'd5 && !phase) begin
      phase_next = 1'b1;
    end else if (!address_done) begin
      address_next = element_down ? bist_address - 10'd1 : bist_address + 10'd1;
    end else begin
      element_next = element + 3'd1;
      address_next = element_next == 3'd3 || element_next == 3'd4 ? last_address : 10'd0;
    end
  end

  // A read carries its expected value on bist_data
  assign write_next = element_next == 3'd0 || phase_next;
  assign data_next  = write_next ? element_next[0] : element_next == 3'd2 || element_next == 3'd4;

  // ==========================================================================
  //  Controller
  // ==========================================================================

  always_ff @(posedge mbist_clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= STATE_IDLE;
      armed        <= 1'b0;
      request_seen <= 1'b0;
      aborting     <= 1'b0;
      groups_left  <= 3'b000;
      bist_select  <= 3'b000;
      bist_enable  <= 3'b000;
      bist_clear   <= 1'b0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      element      <= 3'd0;
      phase        <= 1'b0;
      drain_wait   <= 1'b0;
    end else begin
      request_seen <= request_sync && armed;
      bist_clear   <= go;
      if (go) begin
        armed <= 1'b0;
      end else if (lost && sync_settled) begin
        armed <= 1'b1;
      end

      case (state)
        // A request without groups passes the drain too, so that FAIL is
        // cleared a cycle before DONE rises
        STATE_IDLE: begin
          if (go) begin
            state        <= groups_sync == 3'b000 ? STATE_DRAIN : STATE_ENTER;
            bist_select  <= first_group;
            groups_left  <= groups_sync & ~first_group;
            aborting     <= 1'b0;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
          end
        end

        STATE_ENTER: begin
          if (lost) begin
            state    <= STATE_DRAIN;
            aborting <= 1'b1;
          end else begin
            state       <= STATE_MARCH;
            element     <= 3'd0;
            phase       <= 1'b0;
            bist_enable <= bist_select;
          end
        end

        STATE_MARCH: begin
          if (lost || final_operation) begin
            state       <= STATE_DRAIN;
            aborting    <= lost;
            bist_enable <= 3'b000;
          end else begin
            element <= element_next;
            phase   <= phase_next;
          end
        end

        // Two cycles let the last read reach its compare before the select moves
        STATE_DRAIN: begin
          if (lost) begin
            aborting <= 1'b1;
          end
          drain_wait <= 1'b1;
          if (drain_wait) begin
            drain_wait <= 1'b0;
            if (groups_left == 3'b000 || aborting || lost) begin
              state       <= STATE_EXIT;
              bist_select <= 3'b000;
            end else begin
              state       <= STATE_ENTER;
              bist_select <= next_group;
              groups_left <= groups_left & ~next_group;
            end
          end
        end

        // DONE settles a cycle before RUNNING falls, because the TAP
        // synchronizes each status bit on its own
        STATE_EXIT: begin
          state     <= STATE_FINISH;
          bist_done <= !aborting;
        end

        // Finish, and the unused codes
        default: begin
          state        <= STATE_IDLE;
          bist_running <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  //  Broadcast and compare pipeline
  // ==========================================================================

  logic read_stage;
  logic expect_stage;

  always_ff @(posedge mbist_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage   <= 1'b0;
      bist_compare <= 1'b0;
      bist_write   <= 1'b0;
    end else begin
      read_stage   <= bist_enable != 3'b000 && !bist_write;
      bist_compare <= read_stage;
      if (state == STATE_ENTER) begin
        bist_write <= 1'b1;
      end else if (state == STATE_MARCH) begin
        bist_write <= write_next;
      end
    end
  end

  always_ff @(posedge mbist_clk) begin
    expect_stage <= bist_data;
    bist_expect  <= expect_stage;
    if (state == STATE_ENTER) begin
      bist_address <= 10'd0;
      bist_data    <= 1'b0;
    end else if (state == STATE_MARCH) begin
      bist_address <= address_next;
      bist_data    <= data_next;
    end
  end

  assign clock_enable = state != STATE_IDLE
                     || go
                     || request_seen != (request_sync && armed)
                     || (lost && !armed)
                     || !sync_settled;

  // ==========================================================================
  //  Assertions
  // ==========================================================================

  // Every MEN and BIST_MEN is low in the cycles on both sides of a select change
  select_guard : assert property (@(posedge clk) disable iff (!reset_n)
    bist_select != $past(bist_select) |-> bist_enable == 3'b000 && $past(bist_enable) == 3'b000);

  enable_in_group : assert property (@(posedge clk) disable iff (!reset_n)
    (bist_enable & ~bist_select) == 3'b000);

  // Status order as the TAP's per-bit synchronizers need it: DONE and FAIL
  // are final a cycle before RUNNING falls, and FAIL is cleared a cycle
  // before DONE rises
  status_before_end : assert property (@(posedge clk) disable iff (!reset_n)
    $fell(bist_running) |-> $stable(bist_done) && $stable(bist_fail));

  fail_before_done : assert property (@(posedge clk) disable iff (!reset_n)
    $rose(bist_done) |-> $stable(bist_fail));

endmodule
