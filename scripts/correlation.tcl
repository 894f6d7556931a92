# ============================================================================
# correlation.tcl    Wire estimate against sign-off extraction
# ============================================================================

# Times the same endpoints and nets twice: on the global-route database with
# the flow's estimate, and on the routed database with the sign-off
# extraction. Writes one line per endpoint and a summary.

set ::clock_tree_built 1
source flow/load.tcl

set estimate_db  [expr {[info exists ::env(ESTIMATE_DB)] ? $::env(ESTIMATE_DB) : "10_global_route.odb"}]
set routed_db    [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "12_finish.odb"}]
set spef         $::env(SIGNOFF_SPEF)
set phase        $::env(PHASE)
set output       $::env(CORRELATION_OUT)
set endpoint_count 300
set correlation_goal 0.1

# ============================================================================
# Endpoints and nets
# ============================================================================

proc endpoint_slacks {names} {
    set slacks {}
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend slacks NA
            continue
        }
        lappend slacks [format %.4f [expr {[get_property $pin slack_max] * 1.0}]]
    }
    return $slacks
}

proc net_caps {names} {
    set caps {}
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            lappend caps NA
            continue
        }
        lappend caps [format %.3f [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    return $caps
}

if {$phase eq "routed"} {
    load_design $routed_db
    read_spef -corner slow $spef
    set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
    set names {}
    foreach path $paths {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set slacks [endpoint_slacks $names]
    set nets {}
    foreach net [get_nets -hierarchical *] {
        if {[llength $nets] >= 4000} {
            break
        }
        lappend nets [get_full_name $net]
    }
    set handle [open $output w]
    puts $handle [list endpoints $names $slacks]
    puts $handle [list nets $nets [net_caps $nets]]
    puts $handle [list wns [format %.4f [worst_slack -max]]]
    close $handle
} else {
    load_design $estimate_db
    estimate_parasitics -global_routing
    set handle [open $output]
    set lines [split [read $handle] \n]
    close $handle
    lassign [lindex $lines 0] tag names routed_slacks
    lassign [lindex $lines 1] tag nets routed_caps
    set wns_routed [lindex [lindex $lines 2] 1]
    set estimated_slacks [endpoint_slacks $names]
    set estimated_caps [net_caps $nets]

    set handle [open $output.txt w]
    puts $handle [format "%-70s %10s %10s %10s" endpoint estimate signoff difference]
    set differences {}
    foreach name $names routed $routed_slacks estimated $estimated_slacks {
        if {$routed eq "NA" || $estimated eq "NA"} {
            puts $handle [format "%-70s %10s %10s" $name $estimated $routed]
            continue
        }
        set difference [expr {$estimated - $routed}]
        lappend differences $difference
        puts $handle [format "%-70s %10.3f %10.3f %10.3f" $name $estimated $routed $difference]
    }
    set ratios {}
    foreach routed $routed_caps estimated $estimated_caps {
        if {$routed ne "NA" && $estimated ne "NA" && $estimated > 1.0} {
            lappend ratios [expr {$routed / $estimated}]
        }
    }
    if {![llength $differences] || ![llength $ratios]} {
        error "correlation: no endpoint or net matched between the two databases"
    }
    set sorted [lsort -real $differences]
    set ratios [lsort -real $ratios]
    set summary [list \
        [format "endpoints compared           %d" [llength $differences]] \
        [format "slack, estimate minus sign-off: mean %.3f ns, median %.3f ns, min %.3f, max %.3f" \
             [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
             [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0] [lindex $sorted end]] \
        [format "WNS estimate %.3f ns, sign-off %.3f ns" [worst_slack -max] $wns_routed] \
        [format "nets compared %d, wire capacitance sign-off / estimate: median %.3f, 10%% %.3f, 90%% %.3f" \
             [llength $ratios] [lindex $ratios [expr {[llength $ratios] / 2}]] \
             [lindex $ratios [expr {[llength $ratios] / 10}]] [lindex $ratios [expr {9 * [llength $ratios] / 10}]]]]
    # The goal: global routing's worst slack within 0.1 ns of the
    # extraction's before the ECO (README, targets of release 1.2). Like the
    # clock report, the script reports a miss and does not stop the recipe.
    set gap [expr {abs([worst_slack -max] - $wns_routed)}]
    set met [expr {$gap <= $::correlation_goal}]
    lappend summary \
        [format "target  global-route WNS against sign-off WNS  at most %.3f ns  measured %.3f  %s" \
             $::correlation_goal $gap [expr {$met ? "met" : "MISSED"}]] \
        [expr {$met ? "CORRELATION TARGET MET" : "CORRELATION TARGET MISSED"}]
    foreach line $summary {
        puts $handle $line
        puts $line
    }
    close $handle
}
