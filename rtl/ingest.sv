// ============================================================================
//  ingest.sv   input skid buffer, packet parser and registers
// ============================================================================

module ingest
  import uhuru_pkg::*;
(
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  output logic           clock_enable,

  input  logic [63:0]    s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  output logic           s_axis_tready,

  output search_config_t config_live,
  output logic           start,
  output logic           abort,
  output logic           roi_valid,
  output logic           model_valid,
  input  logic           search_busy,
  input  logic           start_hold,

  output logic           roi_write,
  output logic [1:0]     roi_level,
  output logic [6:0]     roi_row,
  output logic [4:0]     roi_word,
  output logic [63:0]    roi_data,
  output logic           model_write,
  output logic [10:0]    model_entry,
  output logic [127:0]   model_data,

  output logic [7:0]     malformed_count,
  input  logic           malformed_clear,

  input  logic           bist_hold,
  input  logic           bist_clear,
  output logic           ingest_held
);

  localparam logic [7:0] TYPE_NULL     = 8'h00;
  localparam logic [7:0] TYPE_REGISTER = 8'h01;
  localparam logic [7:0] TYPE_MODEL    = 8'h02;
  localparam logic [7:0] TYPE_ROI      = 8'h03;

  localparam logic [7:0] ADDRESS_COMMAND        = 8'h00;
  localparam logic [7:0] ADDRESS_SEARCH_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_ROI_SIZE       = 8'h02;
  localparam logic [7:0] ADDRESS_POSE_SHAPE     = 8'h03;
  localparam logic [7:0] ADDRESS_LEVEL0_POSES   = 8'h04;
  localparam logic [7:0] ADDRESS_LEVEL1_POSES   = 8'h05;
  localparam logic [7:0] ADDRESS_LEVEL2_POSES   = 8'h06;
  localparam logic [7:0] ADDRESS_THRESHOLD0     = 8'h08;
  localparam logic [7:0] ADDRESS_THRESHOLD1     = 8'h09;
  localparam logic [7:0] ADDRESS_THRESHOLD2     = 8'h0A;

  typedef enum logic [1:0] {
    STATE_SKIP,
    STATE_HEADER,
    STATE_ROI_DATA,
    STATE_MODEL_DATA
  } parser_state_t;

  // ==========================================================================
  //  Skid buffer
  // ==========================================================================

  logic        main_valid;
  logic        main_last;
  logic [63:0] main_data;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        input_boundary;
  logic        accept;
  logic        consume;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        boundary_next;
  logic        main_valid_next;
  logic        ready_next;
  logic        skid_clk;

  assign accept          = s_axis_tvalid && s_axis_tready;
  assign main_load       = skid_valid ? consume : accept && (!main_valid || consume);
  assign skid_load       = accept && main_valid && !consume;
  assign skid_valid_next = skid_load || (skid_valid && !consume);
  assign main_valid_next = skid_valid || accept || (main_valid && !consume);
  assign boundary_next   = accept ? s_axis_tlast : input_boundary;

  // The input side leaves reset inside a packet, because the front end is not
  // reset with the engine
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      main_valid     <= 1'b0;
      skid_valid     <= 1'b0;
      s_axis_tready  <= 1'b0;
      input_boundary <= 1'b0;
    end else begin
      main_valid     <= main_valid_next;
      skid_valid     <= skid_valid_next;
      s_axis_tready  <= ready_next;
      input_boundary <= boundary_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
      main_last <= skid_valid ? skid_last : s_axis_tlast;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
  end

  // ==========================================================================
  //  Header fields and checks
  // ==========================================================================

  parser_state_t state;
  parser_state_t state_next;

  logic [7:0]  packet_type;
  logic [7:0]  register_address;
  logic [26:0] register_value;
  logic [10:0] header_first;
  logic [11:0] header_count;
  logic [1:0]  header_level;
  logic [6:0]  header_row;
  logic [12:0] header_end;
  logic [7:0]  level_height;
  logic [4:0]  level_width;
  logic        address_known;
  logic        size_legal;
  logic        register_legal;
  logic        model_header_bad;
  logic        roi_header_bad;
  logic        header_held;
  logic        start_held;
  logic        roi_open;
  logic        model_open;

  assign packet_type      = main_data[63:56];
  assign register_address = main_data[47:40];
  assign register_value   = main_data[26:0];
  assign header_first     = main_data[42:32];
  assign header_count     = main_data[27:16];
  assign header_level     = main_data[49:48];
  assign header_row       = main_data[38:32];

  always_comb begin
    case (register_address)
      ADDRESS_COMMAND,
      ADDRESS_SEARCH_CONTROL,
      ADDRESS_ROI_SIZE,
      ADDRESS_POSE_SHAPE,
      ADDRESS_LEVEL0_POSES,
      ADDRESS_LEVEL1_POSES,
      ADDRESS_LEVEL2_POSES,
      ADDRESS_THRESHOLD0,
      ADDRESS_THRESHOLD1,
      ADDRESS_THRESHOLD2: address_known = 1'b1;
      default:            address_known = 1'b0;
    endcase
  end

  // ROI_WORDS 4 to 24 and ROI_ROWS 4 to 128, both multiples of 4
  assign size_legal = register_value[1:0] == 2'b00
                   && register_value[4:2] != 3'd0
                   && register_value[4:2] <= 3'd6
                   && register_value[9:8] == 2'b00
                   && register_value[15:10] != 6'd0
                   && register_value[15:10] <= 6'd32;

  assign register_legal = address_known && (register_address != ADDRESS_ROI_SIZE || size_legal);

  assign header_end       = {2'b00, header_first} + {1'b0, header_count};
  assign model_header_bad = header_count == 12'd0 || header_end > 13'd2048 || !model_open;

  assign level_height   = config_live.roi_rows >> header_level;
  assign roi_header_bad = header_level == 2'd3 || {1'b0, header_row} >= level_height || !roi_open;

  // Store packets wait at the header while a search runs or is being started
  assign header_held = state == STATE_HEADER
                    && (packet_type == TYPE_MODEL || packet_type == TYPE_ROI)
                    && (search_busy || start);

  // A START waits in the buffer until the one before it has been decided
  // and while a refused start's trailer waits for room in the result FIFO,
  // because each START needs a search or a trailer of its own
  assign start_held = state == STATE_HEADER
                   && packet_type == TYPE_REGISTER
                   && main_last
                   && register_address == ADDRESS_COMMAND
                   && register_value[0]
                   && (start || start_hold);

  assign consume = main_valid && !header_held && !start_held;

  // ==========================================================================
  //  Packet state
  // ==========================================================================

  logic [4:0]  word_count;
  logic [63:0] model_low;
  logic [63:0] model_high;
  logic [10:0] entry_count;
  logic [11:0] entries_left;
  logic        model_half;
  logic        word_in_range;
  logic        word_is_final;
  logic        rows_distinct;
  logic [1:0]  row_class [4];
  logic        point_valid [4];

  assign level_width   = config_live.roi_words >> roi_level;
  assign word_in_range = word_count < level_width;
  assign word_is_final = word_count + 5'd1 == level_width;

  // Row offset modulo 4 of the points, 0 and 1 held, 2 and 3 arriving
  assign row_class[0]   = model_low[10:9];
  assign row_class[1]   = model_low[42:41];
  assign row_class[2]   = main_data[10:9];
  assign row_class[3]   = main_data[42:41];
  assign point_valid[0] = model_low[24];
  assign point_valid[1] = model_low[56];
  assign point_valid[2] = main_data[24];
  assign point_valid[3] = main_data[56];

  always_comb begin
    rows_distinct = 1'b1;
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (point_valid[first] && point_valid[second] && row_class[first] == row_class[second]) begin
          rows_distinct = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  //  Parser
  // ==========================================================================

  logic malformed;
  logic roi_fault;
  logic model_fault;
  logic register_write;
  logic roi_header_load;
  logic model_header_load;
  logic roi_beat_write;
  logic model_low_load;
  logic model_entry_write;

  always_comb begin
    state_next        = state;
    malformed         = 1'b0;
    roi_fault         = 1'b0;
    model_fault       = 1'b0;
    register_write    = 1'b0;
    roi_header_load   = 1'b0;
    model_header_load = 1'b0;
    roi_beat_write    = 1'b0;
    model_low_load    = 1'b0;
    model_entry_write = 1'b0;

    if (consume) begin
      case (state)
        STATE_SKIP: begin
          if (main_last) begin
            state_next = STATE_HEADER;
          end
        end

        STATE_HEADER: begin
          case (packet_type)
            TYPE_NULL: begin
              state_next = main_last ? STATE_HEADER : STATE_SKIP;
            end
            TYPE_REGISTER: begin
              state_next     = main_last ? STATE_HEADER : STATE_SKIP;
              malformed      = !main_last || !register_legal;
              register_write = main_last && register_legal;
            end
            TYPE_MODEL: begin
              if (model_header_bad || main_last) begin
                state_next  = main_last ? STATE_HEADER : STATE_SKIP;
                malformed   = 1'b1;
                model_fault = model_open;
              end else begin
                state_next        = STATE_MODEL_DATA;
                model_header_load = 1'b1;
              end
            end
            TYPE_ROI: begin
              if (roi_header_bad || main_last) begin
                state_next = main_last ? STATE_HEADER : STATE_SKIP;
                malformed  = 1'b1;
                roi_fault  = roi_open;
              end else begin
                state_next      = STATE_ROI_DATA;
                roi_header_load = 1'b1;
              end
            end
            default: begin
              state_next = main_last ? STATE_HEADER : STATE_SKIP;
              malformed  = 1'b1;
            end
          endcase
        end

        STATE_ROI_DATA: begin
          roi_beat_write = word_in_range;
          if (!word_in_range || (main_last && !word_is_final)) begin
            state_next = main_last ? STATE_HEADER : STATE_SKIP;
            malformed  = 1'b1;
            roi_fault  = 1'b1;
          end else if (main_last) begin
            state_next = STATE_HEADER;
          end
        end

        STATE_MODEL_DATA: begin
          if (!model_half) begin
            model_low_load = entries_left != 12'd0;
            if (entries_left == 12'd0 || main_last) begin
              state_next  = main_last ? STATE_HEADER : STATE_SKIP;
              malformed   = 1'b1;
              model_fault = 1'b1;
            end
          end else begin
            model_entry_write = rows_distinct;
            if (!rows_distinct || (main_last && entries_left != 12'd1)) begin
              state_next  = main_last ? STATE_HEADER : STATE_SKIP;
              malformed   = 1'b1;
              model_fault = 1'b1;
            end else if (main_last) begin
              state_next = STATE_HEADER;
            end
          end
        end
      endcase
    end
  end

  // The reset state drops beats up to the first tlast, because the front end
  // may be in the middle of a packet when the engine leaves reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_SKIP;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (roi_header_load) begin
      roi_level  <= header_level;
      roi_row    <= header_row;
      word_count <= 5'd0;
    end else if (roi_beat_write) begin
      word_count <= word_count + 5'd1;
    end

    if (model_header_load) begin
      entry_count  <= header_first;
      entries_left <= header_count;
      model_half   <= 1'b0;
    end else if (model_low_load) begin
      model_half <= 1'b1;
    end else if (consume && state == STATE_MODEL_DATA) begin
      model_half <= 1'b0;
    end

    if (model_entry_write) begin
      entry_count  <= entry_count + 11'd1;
      entries_left <= entries_left - 12'd1;
    end
  end

  // ==========================================================================
  //  Write path
  // ==========================================================================

  logic model_high_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      roi_write   <= 1'b0;
      model_write <= 1'b0;
    end else begin
      roi_write   <= roi_beat_write;
      model_write <= model_entry_write;
    end
  end

  always_ff @(posedge clk) begin
    if (roi_beat_write) begin
      roi_word <= word_count;
    end
    if (roi_beat_write || model_low_load) begin
      model_low <= main_data;
    end
    if (model_entry_write) begin
      model_entry <= entry_count;
    end
  end

  // Points 2 and 3 are written once an entry, so their half has its own gate
  clock_gate u_model_high_gate (
    .clk         (clk),
    .enable      (model_entry_write),
    .test_enable (scan_en),
    .gated_clk   (model_high_clk)
  );

  always_ff @(posedge model_high_clk) begin
    model_high <= main_data;
  end

  assign model_data = {model_high, model_low};
  assign roi_data   = model_low;

  // ==========================================================================
  //  Registers
  // ==========================================================================

  logic command_write;
  logic size_write;
  logic configuration_write;
  logic register_clk;

  assign command_write       = register_write && register_address == ADDRESS_COMMAND;
  assign size_write          = register_write && register_address == ADDRESS_ROI_SIZE;
  assign configuration_write = register_write && register_address != ADDRESS_COMMAND;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (configuration_write),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge reset_n) begin
    if (!reset_n) begin
      config_live <= '0;
    end else begin
      if (register_address == ADDRESS_SEARCH_CONTROL) begin
        config_live.bound_enable <= register_value[0];
      end
      if (register_address == ADDRESS_ROI_SIZE) begin
        config_live.roi_words <= register_value[4:0];
        config_live.roi_rows  <= register_value[15:8];
      end
      if (register_address == ADDRESS_POSE_SHAPE) begin
        config_live.rotations <= register_value[7:0];
        config_live.scales    <= register_value[11:8];
      end
      if (register_address == ADDRESS_LEVEL0_POSES) begin
        config_live.pose_entries[0] <= register_value[11:0];
        config_live.model_base[0]   <= register_value[26:16];
      end
      if (register_address == ADDRESS_LEVEL1_POSES) begin
        config_live.pose_entries[1] <= register_value[11:0];
        config_live.model_base[1]   <= register_value[26:16];
      end
      if (register_address == ADDRESS_LEVEL2_POSES) begin
        config_live.pose_entries[2] <= register_value[11:0];
        config_live.model_base[2]   <= register_value[26:16];
      end
      if (register_address == ADDRESS_THRESHOLD0) begin
        config_live.threshold[0] <= register_value[20:0];
      end
      if (register_address == ADDRESS_THRESHOLD1) begin
        config_live.threshold[1] <= register_value[20:0];
      end
      if (register_address == ADDRESS_THRESHOLD2) begin
        config_live.threshold[2] <= register_value[20:0];
      end
    end
  end

  // ==========================================================================
  //  Commands, loads and valid bits
  // ==========================================================================

  logic roi_valid_next;
  logic roi_open_next;
  logic model_valid_next;
  logic model_open_next;

  // COMMAND bits act in the order BEGIN, COMMIT, START, ABORT
  always_comb begin
    roi_valid_next   = roi_valid;
    roi_open_next    = roi_open;
    model_valid_next = model_valid;
    model_open_next  = model_open;

    if (bist_clear || roi_fault || size_write) begin
      roi_valid_next = 1'b0;
      roi_open_next  = 1'b0;
    end
    if (bist_clear || model_fault) begin
      model_valid_next = 1'b0;
      model_open_next  = 1'b0;
    end

    if (command_write && register_value[2]) begin
      roi_valid_next = 1'b0;
      roi_open_next  = 1'b1;
    end
    if (command_write && register_value[4]) begin
      model_valid_next = 1'b0;
      model_open_next  = 1'b1;
    end
    if (command_write && register_value[3] && roi_open_next) begin
      roi_valid_next = 1'b1;
      roi_open_next  = 1'b0;
    end
    if (command_write && register_value[5] && model_open_next) begin
      model_valid_next = 1'b1;
      model_open_next  = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      roi_valid   <= 1'b0;
      roi_open    <= 1'b0;
      model_valid <= 1'b0;
      model_open  <= 1'b0;
      start       <= 1'b0;
      abort       <= 1'b0;
    end else begin
      roi_valid   <= roi_valid_next;
      roi_open    <= roi_open_next;
      model_valid <= model_valid_next;
      model_open  <= model_open_next;
      start       <= command_write && register_value[0];
      abort       <= command_write && register_value[1];
    end
  end

  // ==========================================================================
  //  Malformed count
  // ==========================================================================

  // A packet is counted a cycle late. The trailer of a refused start is
  // pushed two cycles after its START beat, and the packet taken in between
  // belongs to the next trailer.
  logic malformed_late;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      malformed_late  <= 1'b0;
      malformed_count <= 8'd0;
    end else begin
      malformed_late <= malformed;
      if (malformed_clear) begin
        malformed_count <= {7'd0, malformed_late};
      end else if (malformed_late && malformed_count != 8'hFF) begin
        malformed_count <= malformed_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  //  Back-pressure
  // ==========================================================================

  logic [7:0] main_type_next;
  logic       header_waits_next;

  always_comb begin
    if (!main_load) begin
      main_type_next = main_data[63:56];
    end else if (skid_valid) begin
      main_type_next = skid_data[63:56];
    end else begin
      main_type_next = s_axis_tdata[63:56];
    end
  end

  // A store header that will wait in the buffer drops tready at once, so that
  // no data beat of its packet is taken during the search
  assign header_waits_next = main_valid_next
                          && state_next == STATE_HEADER
                          && (main_type_next == TYPE_MODEL || main_type_next == TYPE_ROI)
                          && (search_busy || start || (command_write && register_value[0]));

  // Stop taking beats after a tlast while a BIST waits or runs
  assign ready_next = !skid_valid_next && !(bist_hold && boundary_next) && !header_waits_next;

  // ==========================================================================
  //  BIST handshake and clock enable
  // ==========================================================================

  assign ingest_held = input_boundary && !main_valid && !s_axis_tready && !roi_write && !model_write;

  assign clock_enable = accept
                     || consume
                     || roi_write
                     || model_write
                     || start
                     || abort
                     || malformed_clear
                     || malformed_late
                     || bist_clear
                     || ready_next != s_axis_tready;

endmodule
