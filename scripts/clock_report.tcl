# ============================================================================
# clock_report.tcl    Clock latency, skew and SRAM clock offset
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "9_clock_tree.odb"}]
set report   [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/clock_report.txt"}]
load_design $database

# Extracted parasitics when a SPEF is given, for both corners or one for
# each (SPEF_SLOW and SPEF_FAST), else an estimate from the placement or,
# with PARASITICS=global_routing, from the global routes
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "SPEF $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
} elseif {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set parasitics "SPEF $::env(SPEF)"
} else {
    set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
    estimate_parasitics -$source
    set parasitics "$source estimate"
}
worst_slack -max

# ============================================================================
# Register latencies
# ============================================================================

# Mid-way between early and late at each register's active edge, as the
# port budgets count them. Macros and clock gates are no sinks here.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

proc summary {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    return [list $count $mean [lindex $values 0] [lindex $values end] [expr {sqrt($square / $count)}]]
}

proc pin_latency {pin clock corner} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $arrival $clock $corner] * 1e9}]
}

# ============================================================================
# Port registers
# ============================================================================

# Registers that take data from, or give data to, a stream or ring port
set data_inputs  [get_ports {cur_t* pri_t* cls_tready dsc_tready ring_in_*}]
set data_outputs [get_ports {cur_tready pri_tready cls_tvalid cls_tdata* cls_tuser cls_tlast dsc_tvalid dsc_tdata* dsc_tlast ring_out_*}]

# Instance of a pin by name, or nothing for a port
proc owner {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {[owner $pin] ne ""} {
        lappend port_registers [owner $pin]
    }
}
set port_registers [lsort -unique $port_registers]

set sram_clock_pins {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        foreach name {A_CLK B_CLK} {
            lappend sram_clock_pins {*}[get_pins -quiet [get_full_name $cell]/$name]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report w]
proc line {text} {
    puts $::channel $text
    puts $text
}

line "database    $build_dir/$database"
line "parasitics  $parasitics"
line ""
line [format "%-9s %-5s %-10s %6s %8s %8s %8s %8s %8s %8s %8s" \
    clock corner sinks count mean min max spread sd "port off" "SRAM off"]

set means [dict create]
set spreads [dict create]
foreach clock {core_clk ring_clk} {
    foreach corner {slow fast} {
        set all {}
        set ports {}
        dict for {pin corners} [dict get $latencies $clock] {
            set value [expr {[dict get $corners $corner] * 1e9}]
            lappend all $value
            if {[owner $pin] in $port_registers} {
                lappend ports $value
            }
        }
        lassign [summary $all] count mean low high deviation
        dict set means $clock $corner $mean
        dict set spreads $clock $corner [expr {$high - $low}]

        set port_offset "-"
        if {[llength $ports]} {
            lassign [summary $ports] port_count port_mean port_low port_high
            set port_offset [format "%.3f" [expr {max($port_high - $mean, $mean - $port_low)}]]
        }

        set sram_offset "-"
        if {$clock eq "core_clk"} {
            set offsets {}
            foreach pin $sram_clock_pins {
                lappend offsets [expr {[pin_latency $pin $clock $corner] - $mean}]
            }
            if {[llength $offsets]} {
                set offsets [lsort -real $offsets]
                set sram_offset [format "%.3f..%.3f" [lindex $offsets 0] [lindex $offsets end]]
            }
        }

        line [format "%-9s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8s" \
            $clock $corner registers $count $mean $low $high [expr {$high - $low}] $deviation $port_offset $sram_offset]
        if {[llength $ports]} {
            line [format "%-9s %-5s %-10s %6d %8.3f %8.3f %8.3f %8.3f" \
                $clock $corner ports $port_count $port_mean $port_low $port_high [expr {$port_high - $port_low}]]
        }
    }
}

line ""
line "SRAM clock pins (ns, offset from the register mean)"
foreach pin $sram_clock_pins {
    set row [format "  %-46s" [get_full_name $pin]]
    foreach corner {slow fast} {
        set latency [pin_latency $pin core_clk $corner]
        append row [format "  %s %6.3f (%+.3f)" $corner $latency [expr {$latency - [dict get $means core_clk $corner]}]]
    }
    line $row
}

# ============================================================================
# Targets
# ============================================================================

# The targets of specification section 15.2 at the slow corner
set misses 0
proc target {name value low high} {
    set met [expr {$value >= $low && $value <= $high}]
    if {!$met} {
        incr ::misses
    }
    line [format "target  %-38s %6.3f to %6.3f ns  measured %6.3f  %s" $name $low $high $value \
        [expr {$met ? "met" : "MISSED"}]]
}

line ""
target "core_clk mean register insertion" [dict get $means core_clk slow] 0.0 $clock_target_mean
target "core_clk register spread" [dict get $spreads core_clk slow] 0.0 $clock_target_spread
set advances {}
foreach pin $sram_clock_pins {
    lappend advances [expr {[dict get $means core_clk slow] - [pin_latency $pin core_clk slow]}]
}
if {![llength $advances]} {
    error "no SRAM clock pin found"
}
set low  [expr {$sram_clock_advance - 2 * $sram_clock_window}]
set high [expr {$sram_clock_advance + 2 * $sram_clock_window}]
target "SRAM clock advance, earliest pin" [tcl::mathfunc::max {*}$advances] $low $high
target "SRAM clock advance, latest pin" [tcl::mathfunc::min {*}$advances] $low $high
line [expr {$misses ? "CLOCK TARGETS MISSED: $misses" : "CLOCK TARGETS MET"}]
close $channel
