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

# Clock routes run on the clock layers. Below them a clock net may only
# reach its pins, so every wire there must end within the access reach of
# one of the net's own pins.
set clock_layers  [list $min_clock_layer $max_clock_layer]
set access_layers {Metal1 Metal2 Metal3}
set access_reach  2.0

proc pin_boxes {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc distance {shape boxes} {
    set best 1e30
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$shape xMax], [$shape xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$shape yMax], [$shape yMin] - $y1))}]
        set best [expr {min($best, $dx + $dy)}]
    }
    return $best
}

set length [dict create]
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
    set boxes {}
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set run [expr {max([$shape getDX], [$shape getDY]) / $units}]
        dict incr length $layer 0
        dict set length $layer [expr {[dict get $length $layer] + $run}]
        if {$layer in $clock_layers} {
            continue
        }
        if {$layer ni $access_layers} {
            lappend far [format "%s on %s" [$net getName] $layer]
            continue
        }
        if {![llength $boxes]} {
            set boxes [pin_boxes $net]
        }
        set reach [expr {[distance $shape $boxes] / $units}]
        if {$reach > $access_reach} {
            lappend far [format "%s: %.2f um on %s at (%.2f, %.2f), %.2f um from its nearest pin" \
                [$net getName] $run $layer [expr {[$shape xMin] / $units}] [expr {[$shape yMin] / $units}] $reach]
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
line "clock nets: [llength $clock_nets], routed: $routed, database: $database"
foreach layer [lsort [dict keys $length]] {
    line [format "  %-8s %10.1f um" $layer [dict get $length $layer]]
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
    line "FAIL  [llength $far] clock wires leave $min_clock_layer and $max_clock_layer beyond pin access ($access_reach um)"
    incr failures
} else {
    line "ok    every clock wire is on $min_clock_layer or $max_clock_layer, or within $access_reach um of a pin"
}
close $out
exit [expr {$failures > 0}]
