# ----------------------------------------------------------------------------
# htp_common.sdc : HTP constraints shared by every mode
# ----------------------------------------------------------------------------
#
# Sourced by each mode's file after its clocks and case analysis. It expects
# clk_period, ring_clk_period and the port budgets in ns.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# The chip's views leave the inputs undriven (ideal_input_drive), because
# write_timing_model would add the driving cell's delay to every input arc.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before.
source /opt/signoff/sdc.tcl

set clk_reference      [at_mean_arrival clk]
set ring_clk_reference [at_mean_arrival ring_clk]

# Pixel ingress, clk
set rgb_inputs  [get_ports {rgb_data[*] rgb_valid rgb_sol rgb_eol rgb_sop}]
set rgb_outputs [get_ports rgb_ready]

set_input_delay  {*}$clk_reference -max $rgb_budget $rgb_inputs
set_input_delay  {*}$clk_reference -min 0.0         $rgb_inputs
set_output_delay {*}$clk_reference -max $rgb_budget $rgb_outputs
set_output_delay {*}$clk_reference -min 0.0         $rgb_outputs

# Dot egress, clk
set dot_inputs  [get_ports dot_ready]
set dot_outputs [get_ports {dot_data[*] dot_valid dot_sol dot_eol dot_sop}]

set_input_delay  {*}$clk_reference -max $dot_budget $dot_inputs
set_input_delay  {*}$clk_reference -min 0.0         $dot_inputs
set_output_delay {*}$clk_reference -max $dot_budget $dot_outputs
set_output_delay {*}$clk_reference -min 0.0         $dot_outputs

# Register ring, ring_clk
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

set_input_delay  {*}$ring_clk_reference -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clk_reference -min 0.0          $ring_inputs
set_output_delay {*}$ring_clk_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clk_reference -min 0.0          $ring_outputs

# Scan chains 0 to 6, clk
set scan_clk_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$clk_reference -max $default_clk_budget $scan_clk_inputs
set_input_delay  {*}$clk_reference -min 0.0                 $scan_clk_inputs
set_output_delay {*}$clk_reference -max $default_clk_budget $scan_clk_outputs
set_output_delay {*}$clk_reference -min 0.0                 $scan_clk_outputs

# Scan chain 7, ring_clk
set_input_delay  {*}$ring_clk_reference -max $default_ring_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_clk_reference -min 0.0                  [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clk_reference -max $default_ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clk_reference -min 0.0                  [get_ports {scan_out[7]}]

# Scan controls, both domains
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay {*}$clk_reference      -max $default_clk_budget              $scan_controls
set_input_delay {*}$clk_reference      -min 0.0                             $scan_controls
set_input_delay {*}$ring_clk_reference -max $default_ring_budget -add_delay $scan_controls
set_input_delay {*}$ring_clk_reference -min 0.0                  -add_delay $scan_controls

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through a
# synchronizer in their own domain (bypassed with scan_mode high). Each gets
# the port budget of its clock, and its paths are then bounded to one period
# of that clock without a hold check, because no clock edge relates to them.
set_input_delay {*}$clk_reference      -max $default_clk_budget [get_ports rst_n]
set_input_delay {*}$clk_reference      -min 0.0                 [get_ports rst_n]
set_input_delay {*}$ring_clk_reference -max $ring_budget        [get_ports ring_rst_n]
set_input_delay {*}$ring_clk_reference -min 0.0                 [get_ports ring_rst_n]

# rst_n, bounded to one clk period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n, no hold check
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n, bounded to one ring_clk period
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
# ring_rst_n, no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in the first
# stage of a two-stage synchronizer (FIFO pointers, clear handshake and
# reset states, idle flag) or in a FIFO head register, whose words are
# written before the synchronized pointer makes them visible. Each such path
# is bounded to the shorter period, so that Gray-coded bits arrive within
# one cycle of each other, and has no hold check. Each direction names the
# launching clock, so that a head register's own hold loop keeps its checks.
set crossing_bound [expr {min($clk_period, $ring_clk_period)}]

set synchronizer_pins [get_pins -hierarchical {u_ring_bridge/*_sync/capture*/D}]
set pixel_head_pins   [get_pins -hierarchical {u_ring_bridge/pixel_request_*/D}]
set ring_head_pins    [get_pins -hierarchical {u_ring_bridge/ring_response_*/D}]

# ring_clk to clk, bounded to the shorter period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [concat $synchronizer_pins $pixel_head_pins]
# ring_clk to clk, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [concat $synchronizer_pins $pixel_head_pins]

# clk to ring_clk, bounded to the shorter period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [concat $synchronizer_pins $ring_head_pins]
# clk to ring_clk, no hold check
set_false_path -hold -from [get_clocks clk] -to [concat $synchronizer_pins $ring_head_pins]
