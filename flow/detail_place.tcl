# ============================================================================
# detail_place.tcl    Tie fanout, SRAM buffers, repair, legal placement
# ============================================================================

source flow/load.tcl
load_design 7_scan_stitch.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Every constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

source flow/spare_cells.tcl

# Scan enable and scan mode are constants under case analysis in both
# modes, and the resizer leaves constant nets alone. They are freed for the
# electrical repair, because scan_en alone reaches 8,500 pins.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Every port meets a buffer of its own, ahead of the electrical repair.
buffer_ports

# ============================================================================
# SRAM pins
# ============================================================================

# The wire estimate reads long SRAM nets far below their extraction. On run
# C3 an SRAM output whose one register sat 280 um away, mostly on Metal5,
# read 30.8 fF on the global routes and 71.6 fF in sign-off at the typical
# corner, against its limit of 64 fF. Every SRAM pin whose net spans more
# than the reach (um) therefore gets a buffer at the macro. An output then
# drives only that buffer, and an input is driven from beside the macro.
# Legalization moves each buffer to the nearest free site past the halo.
set sram_reach         100.0
set sram_output_buffer sg13g2_buf_4
set sram_input_buffer  sg13g2_buf_2
set sram_clock_pins    {A_CLK B_CLK}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ties  [list [lindex $tie_low 0] [lindex $tie_high 0]]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc pin_distance {a b} {
    lassign [pin_location $a] ax ay
    lassign [pin_location $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::units)}]
}

# Far outputs, and inputs grouped by net and macro
set far_outputs  {}
set far_inputs   [dict create]
set macro_inputs [dict create]
set far_keys     [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $sram_clock_pins} {
            continue
        }
        set driver ""
        set far 0.0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {$other ne $iterm} {
                set far [expr {max($far, [pin_distance $iterm $other])}]
            }
        }
        if {[$iterm isOutputSignal]} {
            if {$far > $sram_reach} {
                lappend far_outputs $iterm
            }
        } elseif {$driver ne "" && [[[$driver getInst] getMaster] getName] ni $ties} {
            set key [list [$net getName] [$inst getName]]
            dict lappend macro_inputs $key $iterm
            if {[pin_distance $iterm $driver] > $sram_reach} {
                dict set far_keys $key 1
            }
        }
    }
}

# A net with one far pin on a macro has all its pins there buffered, so that
# no net drives both a pin buffer and macro pins. The resizer cannot split
# such a net later, because it would have to buffer in front of the
# dont_touch pin buffer (RSZ-3006, seen at global routing on the line
# macro's byte masks).
dict for {key iterms} $macro_inputs {
    if {[dict exists $far_keys $key]} {
        dict set far_inputs $key $iterms
    }
}

foreach iterm $far_outputs {
    lassign [pin_location $iterm] x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $sram_output_buffer -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name sram_output_buffer_ -net_name sram_output_
}

# A net can reach several pins of one macro, up to 500 um apart along its
# edge (the line macro's byte masks and repeated label bits), so its far
# pins are taken from west to east in runs no wider than the reach, and
# each run gets a buffer at its middle.
set input_groups 0
dict for {key iterms} $far_inputs {
    set places [lmap iterm $iterms {concat [pin_location $iterm] [list $iterm]}]
    set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
    while {[llength $places] > 0} {
        lassign [lindex $places 0] first_x first_y
        set run {}
        set rest {}
        foreach place $places {
            lassign $place x y iterm
            if {abs($x - $first_x) + abs($y - $first_y) <= $sram_reach * $units} {
                lappend run $place
            } else {
                lappend rest $place
            }
        }
        set places $rest
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach place $run {
            lassign $place x y iterm
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $run]
        insert_buffer -buffer_cell $sram_input_buffer -load_pins $pins \
            -location [list [expr {$sum_x / $count / double($units)}] [expr {$sum_y / $count / double($units)}]] \
            -buffer_name sram_input_buffer_ -net_name sram_input_
        incr input_groups
    }
}

# The buffers are kept from the resizer, whose setup repair would take a
# buffer off a critical path and leave the SRAM pin on the long wire again.
# Their supplies are joined here, because global_connect passes over
# dont_touch cells.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set sram_buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^sram_(output|input)_buffer_} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply_nets $type]} {
            $iterm connect [dict get $supply_nets $type]
        }
    }
    lappend sram_buffers [$inst getName]
}
set_dont_touch [get_cells $sram_buffers]
puts "SRAM pins: [llength $far_outputs] outputs buffered at the macro, and\
      [llength [concat {*}[dict values $far_inputs]]] inputs behind $input_groups buffers"

estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
read_sdc $sdc_file

repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing placed
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
