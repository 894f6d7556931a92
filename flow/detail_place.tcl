# ============================================================================
# detail_place.tcl    Tie fanout, repair, legal placement
# ============================================================================

source flow/load.tcl
load_design 7_scan_stitch.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Every constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

source flow/spare_cells.tcl

# Scan enable and scan mode are constants under case analysis in both
# modes, and the resizer leaves constant nets alone. They are freed for the
# electrical repair, because scan_en alone reaches 8,500 pins.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Every port meets a buffer of its own, ahead of the electrical repair.
buffer_ports

estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
read_sdc $sdc_file

repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
