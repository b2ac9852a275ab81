// ============================================================================
//  result_stream.sv   result FIFO and AXI4-Stream master
// ============================================================================

module result_stream
  import uhuru_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_push,
  input  logic [63:0] result_data,
  input  logic        result_last,
  output logic        result_pop,

  input  logic [7:0]  malformed_count,
  output logic        malformed_clear,
  output logic        clock_enable,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int          POINTER_BITS  = 3;
  localparam logic [63:0] RESET_TRAILER = 64'h8000_0000_0000_0004;

  logic [63:0]             entry_data [RESULT_FIFO_DEPTH];
  logic                    entry_last [RESULT_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    fifo_empty;
  logic [63:0]             push_data;
  logic                    load_output;
  logic                    pop_fifo;
  logic                    reset_trailer_pending;
  logic                    output_counted;

  // ==========================================================================
  //  FIFO
  // ==========================================================================

  // Trailers take the malformed count as they enter, and the count restarts
  assign push_data       = result_last ? {result_data[63:16], malformed_count, result_data[7:0]} : result_data;
  assign malformed_clear = result_push && result_last;

  always_ff @(posedge clk) begin
    if (result_push) begin
      entry_data[write_pointer] <= push_data;
      entry_last[write_pointer] <= result_last;
    end
  end

  assign fifo_empty  = fill == '0;
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign pop_fifo    = load_output && !reset_trailer_pending && !fifo_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (result_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_fifo) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (result_push && !pop_fifo) begin
        fill <= fill + 1'b1;
      end else if (pop_fifo && !result_push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // ==========================================================================
  //  Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid         <= 1'b0;
      m_axis_tlast          <= 1'b0;
      output_counted        <= 1'b0;
      reset_trailer_pending <= 1'b1;
      result_pop            <= 1'b0;
    end else begin
      result_pop <= m_axis_tvalid && m_axis_tready && output_counted;
      if (load_output) begin
        if (reset_trailer_pending) begin
          m_axis_tvalid         <= 1'b1;
          m_axis_tlast          <= 1'b1;
          output_counted        <= 1'b0;
          reset_trailer_pending <= 1'b0;
        end else if (!fifo_empty) begin
          m_axis_tvalid  <= 1'b1;
          m_axis_tlast   <= entry_last[read_pointer];
          output_counted <= 1'b1;
        end else begin
          m_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // The data register has no reset, because it is only read with m_axis_tvalid
  always_ff @(posedge clk) begin
    if (load_output && reset_trailer_pending) begin
      m_axis_tdata <= RESET_TRAILER;
    end else if (pop_fifo) begin
      m_axis_tdata <= entry_data[read_pointer];
    end
  end

  assign clock_enable = result_push || !fifo_empty || m_axis_tvalid || reset_trailer_pending || result_pop;

  // ==========================================================================
  //  Assertions
  // ==========================================================================

  initial begin
    assert (RESULT_FIFO_DEPTH == 2 ** POINTER_BITS);
  end

  fifo_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(result_push && fill[POINTER_BITS] && !pop_fifo));

endmodule
