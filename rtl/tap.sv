// ============================================================================
//  tap.sv   IEEE 1149.1 TAP with BIST control and status
// ============================================================================

module tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic [13:0] bist_fail,
  input  logic        bist_done,
  input  logic        bist_running,
  output logic        bist_request,
  output logic [2:0]  bist_groups
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b1001;

  // ==========================================================================
  //  State machine
  // ==========================================================================

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly, so that the TAP follows tms from the first rising
  // tck after the release
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  //  Instruction register
  // ==========================================================================

  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update stages load on the falling tck edge inside Update-IR and
  // Update-DR, as IEEE 1149.1 has it, so that tck may stop low after them
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ==========================================================================
  //  Data registers
  // ==========================================================================

  logic        control_selected;
  logic        status_selected;
  logic        bypass;
  logic [3:0]  control_shift;
  logic [15:0] status_shift;
  logic [15:0] status_in;
  logic [15:0] status_sync;

  assign control_selected = instruction == IR_BIST_CONTROL;
  assign status_selected  = instruction == IR_BIST_STATUS;

  assign status_in = {bist_running, bist_done, bist_fail};

  // Each status bit has a synchronizer of its own. The BIST controller sets
  // DONE and FAIL a clk cycle before RUNNING falls, so a capture with RUNNING
  // low shows their final values.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_status_sync
    sync_2ff u_sync (
      .clk      (tck),
      .reset_n  (trst_n),
      .data_in  (status_in[bit_index]),
      .data_out (status_sync[bit_index])
    );
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass        <= 1'b0;
      control_shift <= 4'd0;
      status_shift  <= 16'd0;
    end else begin
      if (state == CAPTURE_DR) begin
        bypass <= 1'b0;
      end else if (state == SHIFT_DR) begin
        bypass <= tdi;
      end

      if (state == CAPTURE_DR && control_selected) begin
        control_shift <= {bist_groups, bist_request};
      end else if (state == SHIFT_DR && control_selected) begin
        control_shift <= {tdi, control_shift[3:1]};
      end

      if (state == CAPTURE_DR && status_selected) begin
        status_shift <= status_sync;
      end else if (state == SHIFT_DR && status_selected) begin
        status_shift <= {tdi, status_shift[15:1]};
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      bist_groups  <= 3'd0;
    end else if (state == UPDATE_DR && control_selected) begin
      bist_request <= control_shift[0];
      bist_groups  <= control_shift[3:1];
    end
  end

  // ==========================================================================
  //  Test data out
  // ==========================================================================

  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state != SHIFT_DR) begin
      tdo_next = 1'b0;
    end else if (control_selected) begin
      tdo_next = control_shift[0];
    end else if (status_selected) begin
      tdo_next = status_shift[0];
    end else begin
      tdo_next = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
