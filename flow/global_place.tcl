# ============================================================================
# global_place.tcl    Timing-driven global placement
# ============================================================================

source flow/load.tcl
load_design 5_power_grid.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Label table area
# ============================================================================

# The label table's wires crowd Metal3 to Metal5 at the block's density.
# Global placement takes no padding per instance, so a quick placement
# finds the table's registers, and a partial blockage over the 5% to 95%
# range of their positions lowers the density there for the real
# placement. Every cell goes back to where it was before that placement,
# and the blockage is removed before legalization.
set start [dict create]
foreach inst [$block getInsts] {
    dict set start $inst [list [$inst getLocation] [$inst getPlacementStatus]]
}

global_placement -density $place_density -pad_left 1 -pad_right 1 -overflow 0.3

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match $label_table_cells [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {[llength $xs] < 100} {
    error "label table: [llength $xs] registers match $label_table_cells"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {[llength $xs] / 20}]
set high [expr {[llength $xs] - 1 - $low}]
set table_area [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]

dict for {inst entry} $start {
    lassign $entry location status
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

set blockage [odb::dbBlockage_create $block {*}$table_area]
$blockage setMaxDensity $label_table_density
puts [format "label table: %d registers, area %.0f %.0f %.0f %.0f um at %d%% density" [llength $xs] \
    {*}[lmap value $table_area {expr {double($value) / $units}}] $label_table_density]

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

odb::dbBlockage_destroy $blockage

report_stage_timing 6_global_place
write_db $build_dir/6_global_place.odb
