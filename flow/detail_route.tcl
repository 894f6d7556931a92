# ============================================================================
# detail_route.tcl    Detailed routing on Metal1 to Metal5
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_design 10_global_route.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

detailed_route \
    -output_drc            $build_dir/11_detail_route_drc.rpt \
    -drc_report_iter_step  5 \
    -droute_end_iter       $route_iterations \
    -verbose               1

check_antennas -report_file $build_dir/11_antennas.rpt
write_db $build_dir/11_detail_route.odb
