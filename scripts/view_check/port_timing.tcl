# ============================================================================
# port_timing.tcl    Port slacks of the routed block or of its views
# ============================================================================

source flow/views/views.tcl

foreach name {VIEW_SIDE CORNER VIEW_TABLE} {
    if {![info exists ::env($name)]} {
        error "view check: $name is not set"
    }
}
set side    $::env(VIEW_SIDE)
set corner  $::env(CORNER)
set table   $::env(VIEW_TABLE)
set name    [corner_name $corner]
set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views_dir/${top}_$name.lib"}]
set lef     $views_dir/$top.lef
file mkdir [file dirname $table]

# ============================================================================
# Routed block with its parasitics
# ============================================================================

if {$side eq "block"} {
    set spef $views_dir/${top}_$name.spef
    require_file $spef
    read_database
    read_corner $corner
    read_spef $spef
    set source "$views_database with $spef"
}

# ============================================================================
# Wrapper of the abstract and the timing model
# ============================================================================

if {$side eq "model"} {
    require_file $lef
    require_file $liberty
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $lef
    read_liberty [lindex [corner_libs $corner] 0]
    read_liberty $liberty

    # The abstract and the model must have the same pins, each with the
    # same direction.
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "view check: $lef has no macro $top"
    }
    set model [get_lib_cells -quiet */$top]
    if {[llength $model] != 1} {
        error "view check: $liberty has no cell $top"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            POWER   { dict set lef_pins [$mterm getName] power }
            GROUND  { dict set lef_pins [$mterm getName] ground }
            default { dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]] }
        }
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -of_objects $model] {
        if {![$pin is_bus]} {
            dict set liberty_pins [get_property $pin name] [get_property $pin direction]
        }
    }

    # OpenSTA keeps supply pins apart from the others, so they are read
    # from the file.
    set handle [open $liberty]
    foreach {match pin use} [regexp -all -inline {pg_pin\("([^"]+)"\) \{\s*pg_type : primary_(\w+);} [read $handle]] {
        dict set liberty_pins $pin $use
    }
    close $handle
    set mismatches 0
    foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins]]] {
        set in_lef     [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin] : "missing"}]
        set in_liberty [expr {[dict exists $liberty_pins $pin] ? [dict get $liberty_pins $pin] : "missing"}]
        if {$in_lef ne $in_liberty} {
            puts "VIEWS FAIL $name $pin is $in_lef in the LEF and $in_liberty in the Liberty"
            incr mismatches
        }
    }
    if {$mismatches} {
        error "view check: $mismatches pins differ between $lef and $liberty"
    }
    puts "view check: [dict size $lef_pins] pins agree between $lef and $liberty"

    # Buses are declared whole and bits stay in their order.
    set bus_bits {}
    set directions {}
    foreach {pin direction} $lef_pins {
        if {$direction in {power ground}} {
            continue
        }
        if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
            dict lappend bus_bits $bus $bit
            dict set directions $bus $direction
        } else {
            dict set directions $pin $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {port direction} $directions {
        set range ""
        if {[dict exists $bus_bits $port]} {
            set bits [lsort -integer [dict get $bus_bits $port]]
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        lappend declarations "    $direction $range$port;"
        lappend connections "        .$port\($port\)"
    }
    set wrapper [file rootname $table].v
    set handle [open $wrapper w]
    puts $handle "module ${top}_wrapper ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "    $top u_block (\n[join $connections ,\n]\n    );"
    puts $handle "endmodule"
    close $handle

    read_verilog $wrapper
    link_design ${top}_wrapper
    set source "$lef and $liberty in $wrapper"
}

if {![info exists source]} {
    error "view check: VIEW_SIDE must be block or model"
}

# ============================================================================
# Port slacks
# ============================================================================

source scripts/view_check/ports.sdc

# Worst slack of the paths from an input or to an output, or INF where
# none is timed. The slack of the port's own vertex is not used, because
# an input that drives nothing reads as the negative budget there.
proc worst_slack {port side {clock ""}} {
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set options [list $where $port -path_delay $side]
    if {$clock ne ""} {
        set options [list -from $port -to $clock -path_delay $side]
    }
    set worst INF
    foreach end [find_timing_paths {*}$options] {
        if {[$end is_unconstrained] || [string match -nocase *inf* [$end slack]]} {
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set handle [open $table.new w]
puts $handle "# corner $name"
puts $handle "# $source"
puts $handle [join {port direction clock period budget setup_slack hold_slack} \t]
set rows 0
foreach {patterns clock budget load} $port_budgets {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
        set row [list [get_full_name $port] [get_property $port direction] $clock $period $budget]
        foreach side {max min} {
            lappend row [worst_slack $port $side]
        }
        puts $handle [join $row \t]
        incr rows
    }
}

foreach reset $reset_ports {
    foreach clock [all_clocks] {
        set_input_delay -clock $clock 0.0 $reset
        set row [list [get_full_name $reset] input [get_name $clock] [get_property $clock period] 0.0]
        foreach side {max min} {
            lappend row [worst_slack $reset $side $clock]
        }
        puts $handle [join $row \t]
        incr rows
    }
}
close $handle
file rename -force $table.new $table
puts "view check: $rows ports of $source at $name in $table"
