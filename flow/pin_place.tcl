# ============================================================================
# pin_place.tcl    Ports by interface on their edges
# ============================================================================

source flow/load.tcl
load_design 2_macro_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}

proc um {value} {
    return [expr {$value / double($::units)}]
}

# Pins of a group are spread at a fixed pitch about a centre on one edge,
# each on a routing track of its layer.
proc place_group {edge center pitch names} {
    set track [expr {$edge in {west east} ? 0.42 : 0.48}]
    set layer [expr {$edge in {west east} ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {round(($first + $index * $pitch) / $track) * $track}]
        switch $edge {
            west  { set location [list [expr {[um [$::die xMin]] + 0.5}] $along]; set size {1.0 0.2} }
            east  { set location [list [expr {[um [$::die xMax]] - 0.5}] $along]; set size {1.0 0.2} }
            south { set location [list $along [expr {[um [$::die yMin]] + 0.5}]]; set size {0.2 1.0} }
            north { set location [list $along [expr {[um [$::die yMax]] - 0.5}]]; set size {0.2 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Landmarks
# ============================================================================

set band_top     [um [[macro_box {band_0\M}] yMax]]
set lower_bottom [um [[macro_box {band_2\M}] yMin]]
set upper_top    [um [[macro_box {line}] yMax]]
set north_bottom [um [[macro_box {record_1\M}] yMin]]
set west_strip   [expr {[um [[macro_box {band_0\M}] xMin]] - $macro_halo}]
set core_x0      [um [$core xMin]]
set core_middle  [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]

set fetch_middle    [expr {($band_top + $lower_bottom) / 2.0}]
set labeling_middle [expr {($upper_top + $north_bottom) / 2.0}]

# ============================================================================
# West edge: input streams, core clock and reset
# ============================================================================

# The prior stream fills the band, so it enters level with the fetch
# region. The current stream enters at mid height, next to the
# projection and test logic of the west strip.
set pri_pins [concat pri_tvalid pri_tready [bus pri_tdata 64] pri_tuser pri_tlast]
set cur_pins [concat cur_tvalid cur_tready [bus cur_tdata 32] cur_tuser cur_tlast]

place_group west $fetch_middle 2.52 $pri_pins
place_group west [expr {$core_middle - 60.0}] 5.04 {core_rst_n core_clk}
place_group west [expr {$core_middle + 60.0}] 2.52 $cur_pins

# ============================================================================
# East edge: class stream
# ============================================================================

set cls_pins [concat cls_tvalid cls_tready [bus cls_tdata 16] cls_tuser cls_tlast]
place_group east $labeling_middle 2.52 $cls_pins

# ============================================================================
# North edge over the west strip: ring and descriptors
# ============================================================================

set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
set dsc_pins  [concat dsc_tvalid dsc_tready [bus dsc_tdata 32] dsc_tlast]

place_group north [expr {$core_x0 + 0.35 * ($west_strip - $core_x0)}] 2.88 $ring_pins
place_group north [expr {$core_x0 + 0.80 * ($west_strip - $core_x0)}] 2.88 $dsc_pins

# ============================================================================
# South edge over the west strip: scan
# ============================================================================

set scan_pins [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
place_group south [expr {$core_x0 + 0.5 * ($west_strip - $core_x0)}] 5.76 $scan_pins

# ============================================================================
# Check
# ============================================================================

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on an edge"
    }
}

write_db $build_dir/3_pin_place.odb
