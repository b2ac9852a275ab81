# ==========================================================================
#  ports.sdc   drivers, loads and port budgets of uhuru_sme
# ==========================================================================

# Port groups
set west_inputs   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set west_outputs  [get_ports s_axis_tready]
set east_inputs   [get_ports m_axis_tready]
set east_outputs  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set test_inputs   [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs  [get_ports {scan_out[*]}]
set tap_inputs    [get_ports {tms tdi}]
set tap_outputs   [get_ports tdo]
set reset_inputs  [get_ports {rst_n trst_n}]

# --------------------------------------------------------------------------
#  Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $west_inputs
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $east_inputs
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports tck]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $test_inputs
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $tap_inputs
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $reset_inputs

set_load 0.010 [get_ports clk]
set_load 0.010 [concat $west_inputs $west_outputs]
set_load 0.040 [concat $east_inputs $east_outputs]
set_load 0.020 [get_ports tck]
set_load 0.020 [concat $test_inputs $test_outputs]
set_load 0.020 [concat $tap_inputs $tap_outputs]
set_load 0.020 $reset_inputs

# --------------------------------------------------------------------------
#  Clock arrival at the port registers
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. After the
# clock tree they count from the register nearest that mean.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set tap_outside  [at_mean_arrival tck]

# --------------------------------------------------------------------------
#  Input stream, west edge
# --------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $west_budget $west_inputs
set_input_delay  {*}$core_outside -min 0.0          $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0.0          $west_outputs

# --------------------------------------------------------------------------
#  Result stream, east edge
# --------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max $east_budget $east_inputs
set_input_delay  {*}$core_outside -min 0.0          $east_inputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0.0          $east_outputs

# --------------------------------------------------------------------------
#  Test pins
# --------------------------------------------------------------------------

set test_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.0          $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0          $test_outputs

# --------------------------------------------------------------------------
#  Test access port
# --------------------------------------------------------------------------

set tap_budget [expr {0.4 * $tck_period}]

set_input_delay  {*}$tap_outside -max $tap_budget $tap_inputs
set_input_delay  {*}$tap_outside -min 0.0         $tap_inputs
set_output_delay {*}$tap_outside -max $tap_budget $tap_outputs
set_output_delay {*}$tap_outside -min 0.0         $tap_outputs

# --------------------------------------------------------------------------
#  Asynchronous resets
# --------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through the reset
# synchronizer. It is placed at the ideal clock edge, not at the mean
# arrival, so that the whole bound below is left to the reset tree, which
# reaches every flop in shift.
set_input_delay -clock clk 0.0 [get_ports rst_n]

# rst_n has no clock of its own, so it is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# No hold or removal check on rst_n, which has no launching clock
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP flops directly, without a synchronizer. It is
# placed at the ideal tck edge, as rst_n is.
set_input_delay -clock tck 0.0 [get_ports trst_n]

# tms is held high while trst_n rises, so the state machine stays in
# Test-Logic-Reset at the release and trst_n needs only a bound
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]

# No hold or removal check on trst_n, which has no launching clock
set_false_path -hold -from [get_ports trst_n]
