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

# ============================================================================
# Clock nets
# ============================================================================

# The walk starts at each clock port and passes through buffers, inverters,
# delay cells and clock gates. Every net it reaches is a clock net.
proc passes_clock {master} {
    return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|lgcp|slgcp)_} $master]
}

set clock_nets {}
set pending {}
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL  clock port $port not found in $database"
        exit 1
    }
    lappend pending [$bterm getNet]
}
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![passes_clock [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
            }
        }
    }
}

# ============================================================================
# Wires
# ============================================================================

# Nets above the leaves (trunk, branches, gates, delay and SRAM buffers'
# inputs) run on the clock layers, and below them may only reach their pins.
# Pin access reaches up to about 10 um at crowded buffer pins. A leaf net,
# which reaches a register or macro clock pin, is routed on the signal layers
# by the global router, which applies the clock layers only to nets with no
# such sink, so leaf nets are measured and not held.
set clock_layers  [list $min_clock_layer $max_clock_layer]
set access_layers {Metal1 Metal2 Metal3}
set access_reach  10.0

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![passes_clock [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc pin_boxes {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Reach of a segment: the distance from its farther end to the pin nearest
# that end
proc point_distance {x y boxes} {
    set best 1e30
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
        set best [expr {min($best, $dx + $dy)}]
    }
    return $best
}

proc distance {segment boxes} {
    lassign $segment x0 y0 x1 y1
    return [expr {max([point_distance $x0 $y0 $boxes], [point_distance $x1 $y1 $boxes])}]
}

# Each path of a wire is a run of points. Two points in a row on one layer
# are a wire segment, and a via moves the path to its other layer.
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set last {}
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                lassign $last x0 y0
                lassign $point x1 y1
                lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                               [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            }
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $segments
}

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
    set boxes {}
    foreach segment [wire_segments $wire] {
        set layer [lindex $segment 0]
        set box [lrange $segment 1 end]
        lassign $box x0 y0 x1 y1
        set run [expr {max($x1 - $x0, $y1 - $y0) / $units}]
        set key [list $class $layer]
        if {![dict exists $length $key]} {
            dict set length $key 0.0
        }
        dict set length $key [expr {[dict get $length $key] + $run}]
        if {$leaf || $layer in $clock_layers} {
            continue
        }
        if {$layer ni $access_layers} {
            lappend far [format "%s: %.2f um on %s" [$net getName] $run $layer]
            continue
        }
        if {![llength $boxes]} {
            set boxes [pin_boxes $net]
        }
        set reach [expr {[distance $box $boxes] / $units}]
        if {$reach > $access_reach} {
            lappend far [format "%s: %.2f um on %s at (%.2f, %.2f), %.2f um from its nearest pin" \
                [$net getName] $run $layer [expr {$x0 / $units}] [expr {$y0 / $units}] $reach]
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
