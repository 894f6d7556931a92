# ============================================================================
# finish.tcl    Fill, supplies, routed views and timing
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_design 11_detail_route.odb

# ============================================================================
# Antennas after detailed routing
# ============================================================================

# Detailed routes can differ from the global ones enough to break a ratio
# again. Such nets get diodes and are routed once more.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
if {[check_antennas -report_file $build_dir/12_antennas_routed.rpt]} {
    repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/12_antenna_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build_dir/12_antennas.rpt
}

# ============================================================================
# Fill and supplies
# ============================================================================

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Views
# ============================================================================

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db      $build_dir/12_finish.odb
write_def     $build_dir/12_finish.def
write_verilog $build_dir/12_finish.v

# ============================================================================
# Routed timing
# ============================================================================

# Nominal extraction rules of the platform, read where they lie
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/12_finish.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/12_finish.spef
}

set report $build_dir/12_finish_timing.txt
report_wns -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 3 >> $report
    }
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -scenes slow -fields {fanout capacitance slew} -digits 3 >> $report
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
