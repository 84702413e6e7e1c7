# ============================================================================
# rach_func.sdc    Functional mode constraints of rach_top
# ============================================================================

set core_period 8.474
set ring_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# Functional configuration: the reset synchronizers are in the path, not bypassed
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
# Tones
set tone_in  [get_ports {tone_tdata[*] tone_tuser[*] tone_tvalid}]
set tone_out [get_ports tone_tready]
set_input_delay  {*}$core -max 3.4 $tone_in
set_input_delay  {*}$core -min 0.0 $tone_in
set_output_delay {*}$core -max 3.4 $tone_out
set_output_delay {*}$core -min 0.0 $tone_out

# LLRs
set llr_in  [get_ports llr_tready]
set llr_out [get_ports {llr_tdata[*] llr_tuser[*] llr_tlast llr_tvalid}]
set_input_delay  {*}$core -max 3.0 $llr_in
set_input_delay  {*}$core -min 0.0 $llr_in
set_output_delay {*}$core -max 3.0 $llr_out
set_output_delay {*}$core -min 0.0 $llr_out

# Reports and commands
set scheduler_in  [get_ports {rpt_ready cmd_data[*] cmd_valid}]
set scheduler_out [get_ports {rpt_data[*] rpt_valid cmd_ready}]
set_input_delay  {*}$core -max 4.2 $scheduler_in
set_input_delay  {*}$core -min 0.0 $scheduler_in
set_output_delay {*}$core -max 4.2 $scheduler_out
set_output_delay {*}$core -min 0.0 $scheduler_out

# Scan enable and core scan chains
set test_budget [expr {0.4 * $core_period}]
set core_test_in  [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max $test_budget $core_test_in
set_input_delay  {*}$core -min 0.0 $core_test_in
set_output_delay {*}$core -max $test_budget $core_test_out
set_output_delay {*}$core -min 0.0 $core_test_out

# ----------------------------------------------------------------------------
# clk_ring interfaces
# ----------------------------------------------------------------------------
# Register ring
set ring_in  [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_input_delay  {*}$ring -max 16.0 $ring_in
set_input_delay  {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 16.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# Ring scan chain
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay  {*}$ring -max $ring_budget [get_ports scan_in[0]]
set_input_delay  {*}$ring -min 0.0 [get_ports scan_in[0]]
set_output_delay {*}$ring -max $ring_budget [get_ports scan_out[0]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[0]]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and release through a synchronizer in
# their own domain, so only the raw path to the synchronizers is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Configuration and status cross by handshakes whose requests are synchronized
# and whose held words are stable while sampled. Each path is bounded by the
# core period so that a word settles within one receiving cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
