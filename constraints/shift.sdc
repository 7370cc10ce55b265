# =============================================================================
# shift.sdc : scan shift mode constraints of both blocks
# =============================================================================

# The block's own file sets clk_period, the functional clk period, and
# sources this one

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Chains shift: test mode and shift enable held high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Maximum transition
# -----------------------------------------------------------------------------

# Every net's edge is held to a tenth of the functional clk period, in both
# modes. A slow edge spends short-circuit current in every
# gate that it drives and widens the window in which coupling from a
# neighbouring wire can upset the net. The slow corner binds.
set_max_transition [expr {$clk_period / 10.0}] [current_design]

# -----------------------------------------------------------------------------
# Compute clock ports (clk): chains 0 to 5 and the stream interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

set compute_in  [get_ports {rx_* tg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set compute_out [get_ports {rc_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$compute -max 10.0 $compute_in
set_input_delay  {*}$compute -min  0.0 $compute_in
set_output_delay {*}$compute -max 10.0 $compute_out
set_output_delay {*}$compute -min  0.0 $compute_out

# -----------------------------------------------------------------------------
# Fabric clock ports (hclk): chains 6 and 7 and the AHB-Lite slave
# -----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

set fabric_in  [get_ports {ahb_h* scan_in[6] scan_in[7]} -filter "direction == input"]
set fabric_out [get_ports {ahb_h* scan_out[6] scan_out[7]} -filter "direction == output"]

set_input_delay  {*}$fabric -max 10.0 $fabric_in
set_input_delay  {*}$fabric -min  0.0 $fabric_in
set_output_delay {*}$fabric -max 10.0 $fabric_out
set_output_delay {*}$fabric -min  0.0 $fabric_out

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------

set clears [all_registers -async_pins]

# With scan_mode high rst_n bypasses its synchronizer and clears every compute
# flop directly. It stays asynchronous, so only its arrival at the clear pins
# is bounded, with no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $clears
set_false_path -hold -from [get_ports rst_n]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] crossings.sdc]
