# ============================================================================
# interfaces.sdc    Port budgets, loads and crossings for both modes
# ============================================================================

# ============================================================================
# Derates and design rules
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit Liberty limits fanout to 8, clock nets included.
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ============================================================================
# Drivers and loads
# ============================================================================

set clock_ports       [get_ports {core_clk ring_clk}]
set reset_ports       [get_ports {core_rst_n ring_rst_n}]

set cur_inputs        [get_ports {cur_tvalid cur_tdata[*] cur_tuser cur_tlast}]
set cur_outputs       [get_ports cur_tready]
set pri_inputs        [get_ports {pri_tvalid pri_tdata[*] pri_tuser pri_tlast}]
set pri_outputs       [get_ports pri_tready]
set cls_inputs        [get_ports cls_tready]
set cls_outputs       [get_ports {cls_tvalid cls_tdata[*] cls_tuser cls_tlast}]
set dsc_inputs        [get_ports dsc_tready]
set dsc_outputs       [get_ports {dsc_tvalid dsc_tdata[*] dsc_tlast}]
set ring_inputs       [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs      [get_ports {ring_out_valid ring_out_data[*]}]
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_ring_inputs  [get_ports scan_in[8]]
set scan_ring_outputs [get_ports scan_out[8]]
set scan_controls     [get_ports {scan_en scan_mode}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reset_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $cur_inputs $pri_inputs $cls_inputs $dsc_inputs $ring_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $scan_core_inputs $scan_ring_inputs $scan_controls]

set_load 0.010 [concat $cur_outputs $cls_outputs]
set_load 0.030 [concat $pri_outputs $dsc_outputs]
set_load 0.020 $ring_outputs
set_load 0.010 [concat $scan_core_outputs $scan_ring_outputs]

# ============================================================================
# Stream interfaces on core_clk
# ============================================================================

# Outside delays count from the mean clock arrival at the registers once
# the tree is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$core_outside -max 3.3 $cur_inputs
set_input_delay  {*}$core_outside -min 0.0 $cur_inputs
set_output_delay {*}$core_outside -max 3.3 $cur_outputs
set_output_delay {*}$core_outside -min 0.0 $cur_outputs

set_input_delay  {*}$core_outside -max 4.2 $pri_inputs
set_input_delay  {*}$core_outside -min 0.0 $pri_inputs
set_output_delay {*}$core_outside -max 4.2 $pri_outputs
set_output_delay {*}$core_outside -min 0.0 $pri_outputs

set_input_delay  {*}$core_outside -max 3.3 $cls_inputs
set_input_delay  {*}$core_outside -min 0.0 $cls_inputs
set_output_delay {*}$core_outside -max 3.3 $cls_outputs
set_output_delay {*}$core_outside -min 0.0 $cls_outputs

set_input_delay  {*}$core_outside -max 4.5 $dsc_inputs
set_input_delay  {*}$core_outside -min 0.0 $dsc_inputs
set_output_delay {*}$core_outside -max 4.5 $dsc_outputs
set_output_delay {*}$core_outside -min 0.0 $dsc_outputs

# ============================================================================
# Register ring on ring_clk
# ============================================================================

set_input_delay  {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously and are released through a reset
# synchronizer, or drive the flops directly in scan mode. The bound keeps
# the release within one core cycle of the pins.
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
# Removal is not checked. In func the synchronizer decides the release
# edge, and in shift the resets stay released.
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# Register writes enter the core through a Gray-coded FIFO and read data
# returns through a held register with request and acknowledge, so every
# crossing lands on a synchronizer or on data it qualifies. One core
# period bounds the skew between pointer bits and the age of held data.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold across the crossing is left to the synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same bound on the way back to the ring domain.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold across the crossing is left to the synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
