# ============================================================================
# global_place.tcl    Timing-driven global placement
# ============================================================================

source flow/load.tcl
load_design 5_power_grid.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

report_stage_timing 6_global_place
write_db $build_dir/6_global_place.odb
