# ============================================================================
# func.sdc    Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] interfaces.sdc]

# ============================================================================
# Scan ports
# ============================================================================

# Chain outputs toggle with functional data and are read by nobody in this
# mode. They get the budget of the abutting streams (40% of the period)
# so that no chain end needs a long route to the south edge.
set_input_delay  {*}$core_outside -max 3.333 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0.0   $scan_core_inputs
set_output_delay {*}$core_outside -max 3.333 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0   $scan_core_outputs

set_input_delay  {*}$ring_outside -max 16.0 $scan_ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $scan_ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $scan_ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $scan_ring_outputs

set_input_delay  {*}$core_outside -max 3.333 $scan_controls
set_input_delay  {*}$core_outside -min 0.0   $scan_controls
