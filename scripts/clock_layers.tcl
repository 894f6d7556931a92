# ============================================================================
# clock_layers.tcl    Routed clock nets against their layers
# ============================================================================

source flow/settings.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/final.odb"}]
set report   [expr {[info exists ::env(CLOCK_LAYERS_REPORT)] ? $::env(CLOCK_LAYERS_REPORT) : "$build_dir/clock_layers.txt"}]

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

source scripts/clock_wires.tcl

# ============================================================================
# Clock nets
# ============================================================================

if {[catch {clock_nets_of $block} clock_nets]} {
    puts "FAIL  $clock_nets in $database"
    exit 1
}

# ============================================================================
# Wires
# ============================================================================

set length [dict create]
set leaf_nets 0
set routed 0
set far {}
foreach net $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend far "[$net getName] has no wire"
        }
        continue
    }
    incr routed
    set leaf [is_leaf $net]
    incr leaf_nets $leaf
    set class [expr {$leaf ? "leaf" : "upper"}]
    foreach segment [wire_segments $wire] {
        lassign $segment layer x0 y0 x1 y1
        set key [list $class $layer]
        if {![dict exists $length $key]} {
            dict set length $key 0.0
        }
        dict set length $key [expr {[dict get $length $key] + max($x1 - $x0, $y1 - $y0) / $units}]
    }
    foreach item [off_layer_wires $net $units] {
        lassign $item run layer x y reach
        if {$reach < 0} {
            lappend far [format "%s: %.2f um on %s" [$net getName] $run $layer]
        } else {
            lappend far [format "%s: %.2f um on %s at (%.2f, %.2f), %.2f um from its nearest pin" \
                [$net getName] $run $layer $x $y $reach]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set out [open $report w]
proc line {text} {
    puts $text
    puts $::out $text
}
line "clock nets: [llength $clock_nets], routed: $routed, leaf nets: $leaf_nets, database: $database"
line "wire length by net class and layer (leaf nets are not held to the clock layers):"
foreach key [lsort [dict keys $length]] {
    line [format "  %-6s %-8s %10.1f um" {*}$key [dict get $length $key]]
}
foreach item [lrange $far 0 49] {
    line "  off layer: $item"
}
if {[llength $far] > 50} {
    line "  ... [expr {[llength $far] - 50}] more"
}
set failures 0
if {$routed == 0} {
    line "FAIL  no routed clock net in $database"
    incr failures
}
if {[llength $far]} {
    line "FAIL  [llength $far] wires of clock nets above the leaves leave $min_clock_layer and $max_clock_layer beyond pin access ($access_reach um)"
    incr failures
} else {
    line "ok    every wire of the clock nets above the leaves is on $min_clock_layer or $max_clock_layer, or within $access_reach um of a pin"
}
close $out
exit [expr {$failures > 0}]
