# ============================================================================
# clock_tree.tcl    Clock trees, early SRAM clock, timing repair
# ============================================================================

source flow/load.tcl
load_design placed.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree balances the SRAM clock pins with the registers, so they are
# taken off here and hung on an earlier node once the tree stands.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$name is clocked from [[$iterm getNet] getName], not core_clk"
        }
        $iterm disconnect
        dict lappend sram_clocks $inst $iterm
    }
}
puts "SRAM clock pins taken off: [llength [concat {*}[dict values $sram_clocks]]] on [dict size $sram_clocks] macros"

# ============================================================================
# Trees
# ============================================================================

# The kit limits fanout to 8 on clock nets too, so leaf clusters hold at
# most 8 sinks and long runs get a buffer every 100 um.
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers     $cts_buffer_distance \
    -repair_clock_nets

# Port budgets count from the mean register arrival from here on.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ============================================================================
# Early SRAM clock
# ============================================================================

proc slow_latency {pin} {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict get $arrival core_clk slow] * 1e9}]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# Tree nodes of core_clk that can take one more load, with their latency
worst_slack -max
set nodes {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > $cts_cluster_size} {
        continue
    }
    set pin [sta::find_pin [$output getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival core_clk slow]} {
        continue
    }
    lappend nodes [list $net [location $output] [expr {[dict get $arrival core_clk slow] * 1e9}]]
}

set register_mean [expr {[mean_clock_arrival core_clk slow] * 1.0}]
set sram_target   [expr {$register_mean - $sram_clock_advance}]
puts [format "register mean %.3f ns, SRAM target %.3f ns, %d tree nodes free" $register_mean $sram_target [llength $nodes]]

# Each macro gets a buffer beside its clock pins, fed from the nearest node
# whose latency plus the buffer's own delay meets the target. The buffer's
# delay is guessed first and then measured, and the choice made again.
proc choose_node {pins buffer_delay taken} {
    set want [expr {$::sram_target - $buffer_delay}]
    set best {}
    foreach node $::nodes {
        lassign $node net where latency
        if {$net in $taken || abs($latency - $want) > $::sram_clock_window} {
            continue
        }
        set far [distance $where [location [lindex $pins 0]]]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $net $far]
        }
    }
    if {$best eq ""} {
        error [format "no tree node within %.2f ns of %.3f ns" $::sram_clock_window $want]
    }
    return [lindex $best 0]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_delay  [dict create]
set sram_buffers  [dict create]
dict for {macro pins} $sram_clocks {
    set name "sram_clkbuf_[string map {. _} [$macro getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    lassign [location [lindex $pins 0]] x y
    set box [$macro getBBox]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + 2 * $units}]
    } else {
        set y [expr {[$box yMin] - 2 * $units - [$buffer_master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $macro $buffer
    dict set buffer_delay $macro 0.15
}

foreach round {1 2 3} {
    set taken {}
    dict for {macro buffer} $sram_buffers {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set node [choose_node [dict get $sram_clocks $macro] [dict get $buffer_delay $macro] $taken]
        $input connect $node
        lappend taken $node
    }
    estimate_parasitics -placement
    worst_slack -max
    set worst 0.0
    dict for {macro buffer} $sram_buffers {
        set input [slow_latency [sta::find_pin [[$buffer findITerm A] getName]]]
        set arrival [slow_latency [sta::find_pin [[lindex [dict get $sram_clocks $macro] 0] getName]]]
        dict set buffer_delay $macro [expr {$arrival - $input}]
        set worst [expr {max($worst, abs($arrival - $sram_target))}]
    }
    puts [format "SRAM clock round %d: worst %.3f ns from the target" $round $worst]
    if {$worst <= $sram_clock_window} {
        break
    }
}

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 9_clock_tree
write_db $build_dir/9_clock_tree.odb
