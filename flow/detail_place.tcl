# ============================================================================
# detail_place.tcl    Tie fanout, repair, legal placement
# ============================================================================

source flow/load.tcl
load_design 7_scan_stitch.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Every constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
