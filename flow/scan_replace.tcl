# ============================================================================
# scan_replace.tcl    Swap every flop for its scan flop
# ============================================================================

source flow/load.tcl
load_design 3_pin_place.odb

# Runs ahead of the power grid, because scan_replace crashes on IHP once
# the grid is built. Scan enable and scan data stay open until the chains
# are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
    error "$plain flops have no scan equivalent"
}

write_db $build_dir/4_scan_replace.odb
