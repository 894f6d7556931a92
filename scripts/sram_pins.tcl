# ============================================================================
# sram_pins.tcl    SRAM pin slew and load against limits
# ============================================================================

# The three corners are read with the kit's own views, so each corner has
# the limits that sign-off applies, where the flow caps them at the typical
# corner's. SRAM_PINS_PARASITICS names a folder of sign-off extraction;
# without it the wires are the flow's estimate.

source flow/settings.tcl
set_thread_count $thread_count

set database   $::env(SRAM_PINS_DB)
set parasitics [expr {[info exists ::env(SRAM_PINS_PARASITICS)] ? $::env(SRAM_PINS_PARASITICS) : ""}]
set estimate   [expr {[info exists ::env(SRAM_PINS_ESTIMATE)] ? $::env(SRAM_PINS_ESTIMATE) : "global_routing"}]
set table      [expr {[info exists ::env(SRAM_PINS_TABLE)] ? $::env(SRAM_PINS_TABLE) : ""}]
set mode       [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# ============================================================================
# Corners
# ============================================================================

set corners {
    slow  slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_m40C
}

set corner_names [lmap {corner cell_suffix sram_suffix spef_suffix} $corners {set corner}]
define_corners {*}$corner_names
foreach {corner cell_suffix sram_suffix spef_suffix} $corners {
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
}

# ============================================================================
# Design and wires
# ============================================================================

if {![file exists $database]} {
    error "SRAM PINS FAIL no database $database"
}
read_db $database

# Clocks are propagated once the tree stands.
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc constraints/$mode.sdc

if {$parasitics ne ""} {
    foreach {corner cell_suffix sram_suffix spef_suffix} $corners {
        set spef $parasitics/$spef_suffix.spef
        if {![file exists $spef]} {
            error "SRAM PINS FAIL no extraction $spef"
        }
        read_spef -corner $corner $spef
    }
    set wires "extraction $parasitics"
} else {
    set_estimate_rc
    estimate_parasitics -$estimate
    set wires "estimate from $estimate"
}

# ============================================================================
# Pins
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
    } else {
        lassign [$object getAvgXY] found x y
    }
    return [list $x $y]
}

# Distance from an SRAM pin to the far end of its net: the farthest load of
# an output, the driver of an input
proc reach {iterm} {
    lassign [location $iterm] x y
    set net [$iterm getNet]
    set far 0
    foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {$other eq $iterm} {
            continue
        }
        if {[$iterm isOutputSignal] == ([string match *dbBTerm* $other] ? [$other getIoType] eq "INPUT" : [$other isOutputSignal])} {
            continue
        }
        lassign [location $other] ox oy
        set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}]
    }
    return [expr {$far / double($::units)}]
}

# Before the clock tree the clock pins see an ideal clock, which has no
# slew to check, so they are counted and left out.
set pins {}
set constant 0
set ideal 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
            continue
        }
        if {[sta::is_ideal_clock $pin]} {
            incr ideal
            continue
        }
        lappend pins [list $name [expr {[$iterm isOutputSignal] ? "output" : "input"}] \
                          [get_full_name [get_nets -of_objects $pin]] [reach $iterm]]
    }
}
if {[llength $pins] == 0} {
    error "SRAM PINS FAIL no SRAM pins in $database"
}

# ============================================================================
# Checks
# ============================================================================

# The timer's own check of each net, so that the limit is the one it
# applies: the lower of the view's and the constraints'.
proc net_checks {net corner} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -verbose -digits 5 -max_count 10000 \
        -scenes $corner -net [sta::find_net $net]
    set text [sta::redirect_string_end]
    set found [dict create]
    set pattern {Pin (\S+) [\^v] \(corner (\S+)\)\s+max (slew|capacitance)\s+(\S+)\s+(?:slew|capacitance)\s+(\S+)}
    foreach {match pin scene kind limit value} [regexp -all -inline $pattern $text] {
        dict set found $pin $kind [list $value $limit]
    }
    return $found
}

set rows {}
set over {}
foreach corner $corner_names {
    set checked [dict create]
    foreach entry $pins {
        lassign $entry name direction net far
        if {![dict exists $checked $net]} {
            dict set checked $net [net_checks $net $corner]
        }
        set found [dict get $checked $net]
        set kinds [expr {$direction eq "output" ? {slew capacitance} : {slew}}]
        foreach kind $kinds {
            if {![dict exists $found $name $kind]} {
                error "SRAM PINS FAIL $name has no $kind check at the $corner corner"
            }
            lassign [dict get $found $name $kind] value limit
            set scale [expr {$kind eq "slew" ? 1.0 : 1000.0}]
            set row [list $corner $kind $name $direction [expr {$value * $scale}] [expr {$limit * $scale}] $far]
            lappend rows $row
            if {$value > $limit} {
                lappend over $row
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================

if {$table ne ""} {
    set handle [open $table w]
    puts $handle [join {corner check pin direction value limit reach_um} \t]
    foreach row $rows {
        lassign $row corner kind name direction value limit far
        puts $handle [join [list $corner $kind $name $direction [format %.4f $value] [format %.4f $limit] [format %.1f $far]] \t]
    }
    close $handle
}

puts "SRAM pins of $database, $wires, mode $mode"
puts [format "%d pins checked, %d on constants, %d on ideal clocks" [llength $pins] $constant $ideal]
puts [format "%-6s %-12s %-9s %6s %-48s %10s %10s %9s" corner check direction over worst value limit reach_um]
foreach corner $corner_names {
    foreach {kind direction unit} {capacitance output fF slew output ns slew input ns} {
        set group [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 \
            [lsearch -all -inline -index 3 $rows $direction] $kind] $corner]
        set group [lsort -decreasing -command {apply {{a b} {
            expr {[lindex $a 4] / [lindex $a 5] < [lindex $b 4] / [lindex $b 5] ? -1 : 1}
        }}} $group]
        set count 0
        foreach row $group {
            if {[lindex $row 4] > [lindex $row 5]} {
                incr count
            }
        }
        lassign [lindex $group 0] corner_name kind_name name dir value limit far
        puts [format "%-6s %-12s %-9s %6d %-48s %7.3f %-2s %7.3f %-2s %9.1f" \
                  $corner $kind $direction $count $name $value $unit $limit $unit $far]
    }
}

if {[llength $over] > 0} {
    foreach row [lsort -index 2 $over] {
        lassign $row corner kind name direction value limit far
        puts [format "over: %-6s %-12s %-48s %.4f > %.4f, reach %.1f um" $corner $kind $name $value $limit $far]
    }
    puts "SRAM PINS FAIL [llength $over] checks over their limit"
    exit 1
}
puts "SRAM PINS PASS [llength $rows] checks within their limit"
