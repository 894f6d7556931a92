# ============================================================================
# global_route.tcl    Global routing and antenna repair
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_design 9_clock_tree.odb

# ============================================================================
# Layers
# ============================================================================

# Signals stay on Metal2 to Metal5, with Metal1 only for pin access, and
# clock nets on Metal4 and Metal5.
# Metal2 and Metal3 are derated hardest, because pin access crowds them
# and detailed routing slows down most there.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Route
# ============================================================================

global_route \
    -congestion_iterations   100 \
    -congestion_report_file  $build_dir/10_congestion.rpt \
    -verbose

report_stage_timing 10_global_route_before_repair global_routing

# ============================================================================
# Repair on routed wires
# ============================================================================

# Wire loads from the routes replace the placement estimate. Moved cells
# are routed again incrementally after each legalization.
set_max_transition $route_max_transition [current_design]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# The SRAM pin buffers are freed for hold repair alone. Hold repair
# delays a buffer's input where the macro pin needs it, and with the
# buffer dont_touch it stops with RSZ-3009 (run R8, global routing).
set pin_buffers [get_cells -quiet {sram_input_buffer_* sram_output_buffer_*}]
unset_dont_touch $pin_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_touch $pin_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_congestion_repair_timing.rpt

# The hold repair and the legalization and rerouting above cost the worst
# setup paths up to 0.018 ns (run R15: +0.005 ns after the setup repair,
# -0.013 ns at the end of the stage). A second setup pass on the rerouted
# wires takes that back, so that the stage ends at the slack that its
# repair reached. Its own moves are few and are routed again in turn.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/10_congestion_repair_final.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build_dir/10_antennas.rpt

report_stage_timing 10_global_route global_routing
write_db $build_dir/10_global_route.odb
