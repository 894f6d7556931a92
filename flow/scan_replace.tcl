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
set units [$block getDbUnitsPerMicron]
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

# ============================================================================
# Utilization at the first floorplan
# ============================================================================

# Standard cells with scan flops and without ABC buffers, and the macros,
# over the core. This sizes the outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Die of 1.6:1 whose core, less the margins, gives the target with this
# netlist: (1.6 h - 2 m)(h - 2 m) = area.
set needed_core [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set margin $core_margin
set needed_height [expr {(5.2 * $margin + sqrt(27.04 * $margin * $margin - 6.4 * (4.0 * $margin * $margin - $needed_core))) / 3.2}]

set report [open $build_dir/floorplan_utilization.txt w]
foreach {label value} [list \
        "die (um)"                 [format "%.2f x %.2f" $die_width $die_height] \
        "core (um)"                [format "%.2f x %.2f" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]] \
        "standard cell area (um2)" [format "%.0f" $cell_area] \
        "macro area (um2)"         [format "%.0f" $macro_area] \
        "core area (um2)"          [format "%.0f" $core_area] \
        "utilization (%)"          [format "%.2f" $utilization] \
        "die for target (um)"      [format "%.2f x %.2f" [expr {1.6 * $needed_height}] $needed_height]] {
    set line [format "%-26s %s" $label $value]
    puts $report $line
    puts $line
}
close $report

write_db $build_dir/4_scan_replace.odb
