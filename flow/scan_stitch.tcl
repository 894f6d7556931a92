# ============================================================================
# scan_stitch.tcl    Nine placed scan chains on the existing ports
# ============================================================================

source flow/load.tcl
load_design 6_global_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist tracing
# ============================================================================

# Driver of a net as {port NAME} or {pin ITERM}, or nothing
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Input pin to follow backwards through a clock gate, buffer or inverter
proc through_pin {master} {
    switch -glob -- $master {
        sg13g2_slgcp_* { return CLK }
        sg13g2_buf_*   { return A }
        sg13g2_inv_*   { return A }
    }
    return ""
}

# Clock port that reaches a flop's clock pin, or nothing
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            return $source
        }
        set inst [$source getInst]
        set pin [through_pin [[$inst getMaster] getName]]
        if {$pin eq ""} {
            return ""
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

# Cell behind a data pin, past buffers, or nothing for a port
proc data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$source getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ============================================================================
# Flops by domain
# ============================================================================

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk ring_clk}} {
        error "flop [$inst getName] is clocked from '$port', not from a clock port"
    }
    dict set domain $inst $port
    lappend flops $inst
}

# A flop whose data comes from a tie cell or from a flop of the other
# domain is the first stage of a synchronizer. Such flops never start or
# end a chain, because the crossing check would take the scan path for a
# second synchronizer input.
set first_stage [dict create]
foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        dict set first_stage $inst 1
    } elseif {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
    }
}

# ============================================================================
# Chain order by location
# ============================================================================

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain climbs the west half of its stripe and comes back down the east
# half, so both ends lie near the scan pins on the south edge.
proc chain_order {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [concat [location $inst] [list $inst]]
    }
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set up   [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 2}]
}

# Chain ends that are synchronizer first stages trade places with the
# nearest flop that is not one.
proc clear_ends {chain} {
    foreach end {0 1} {
        set last [expr {[llength $chain] - 1}]
        set index [expr {$end ? $last : 0}]
        set step  [expr {$end ? -1 : 1}]
        set other $index
        while {[dict exists $::first_stage [lindex $chain $other]]} {
            incr other $step
            if {$other < 0 || $other > $last} {
                error "every flop of a chain is a synchronizer first stage"
            }
        }
        if {$other != $index} {
            set held [lindex $chain $index]
            lset chain $index [lindex $chain $other]
            lset chain $other $held
        }
    }
    return $chain
}

set core_flops {}
set ring_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "core_clk"} {
        lappend core_flops $inst
    } else {
        lappend ring_flops $inst
    }
}

# Core flops are cut into equal stripes from west to east, one a chain.
set by_x [lsort -integer -index 0 [lmap inst $core_flops {concat [lindex [location $inst] 0] [list $inst]}]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set stripe [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    lappend chains [clear_ends [chain_order $stripe]]
}
lappend chains [clear_ends [chain_order $ring_flops]]

# ============================================================================
# Stitch
# ============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

# Q of a flop as a net, made when only QN was used
proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Removes cells left driving nothing once a tied-off port is taken away.
proc remove_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$source getInst]
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set scan_enable [[port_net scan_en] getNet]
set index 0
set report [open $build_dir/7_scan_stitch.txt w]
foreach chain $chains {
    set scan_in  [port_net "scan_in\[$index\]"]
    set scan_out [port_net "scan_out\[$index\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [q_net $inst]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL"} {
        remove_dead $tied
    }

    set head [location [lindex $chain 0]]
    set tail [location [lindex $chain end]]
    puts $report [format "chain %d  %-8s %5d flops  first %-40s last %s" $index \
        [dict get $domain [lindex $chain 0]] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

foreach inst $flops {
    if {[[$inst findITerm SCE] getNet] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "flop [$inst getName] is left out of every chain"
    }
}

report_stage_timing 7_scan_stitch
write_db $build_dir/7_scan_stitch.odb
