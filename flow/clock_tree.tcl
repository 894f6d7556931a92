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

# ============================================================================
# Clock fanout
# ============================================================================

# The tree builder can drive a small gated branch from one buffer with up
# to 16 loads. Such a buffer gets clones on its own input, each taking the
# next eight loads from west to east, so the latency stays that of one stage.
set crowded {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $cts_cluster_size + 1} {
        lappend crowded $net
    }
}
foreach net $crowded {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        error "clock net [$net getName] has [llength $loads] loads behind [$inst getName] ([$master getName])"
    }
    set input [[$inst findITerm A] getNet]
    set loads [lsort -integer -index 0 $loads]
    for {set first $cts_cluster_size; set clone 1} {$first < [llength $loads]} {incr first $cts_cluster_size; incr clone} {
        set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
        set name "[$inst getName]_clone$clone"
        set copy [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load x y iterm
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    puts "clock net [$net getName]: [llength $loads] loads split over [expr {$clone}] buffers"
    if {[llength [$input getITerms]] > $cts_cluster_size + 1} {
        error "clock net [$input getName] has more than $cts_cluster_size loads after the split"
    }
}

# ============================================================================
# Propagated clocks
# ============================================================================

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
set node_latency [dict create]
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
    set latency [expr {[dict get $arrival core_clk slow] * 1e9}]
    lappend nodes [list $net [location $output] $latency]
    dict set node_latency [$net getName] $latency
}

set register_mean [expr {[mean_clock_arrival core_clk slow] * 1.0}]
set sram_target   [expr {$register_mean - $sram_clock_advance}]
puts [format "register mean %.3f ns, SRAM target %.3f ns, %d tree nodes free" $register_mean $sram_target [llength $nodes]]

# Each macro gets a buffer beside its clock pins. Nodes early enough are
# often far from a macro, so the buffer is fed through repeaters no more
# than a reach apart, and each stage then takes about the same delay. The
# node is the one whose latency plus its stages comes closest to the
# target. The stage delay is guessed first and then measured.
proc repeaters {far} {
    return [expr {max(0, int(ceil($far / ($::sram_node_reach * $::units))) - 1)}]
}

proc choose_node {pins stage_delay taken} {
    set best {}
    foreach node $::nodes {
        lassign $node net where latency
        if {$net in $taken} {
            continue
        }
        set far [distance $where [location [lindex $pins 0]]]
        set stages [expr {[repeaters $far] + 1}]
        set miss [expr {abs($latency + $stages * $stage_delay - $::sram_target)}]
        if {$best eq "" || $miss < [lindex $best 1] - 0.005 || ($miss < [lindex $best 1] + 0.005 && $far < [lindex $best 2])} {
            set best [list $net $miss $far $where]
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set stage_delay   [dict create]
set sram_buffers  [dict create]
set chains        [dict create]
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
    dict set stage_delay $macro 0.15
    dict set chains $macro {}
}

# Repeaters from the node to the macro's buffer, evenly spaced
proc hang {macro buffer node where} {
    foreach {inst net} [dict get $::chains $macro] {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign $where x0 y0
    lassign [location $input] x1 y1
    set count [repeaters [distance $where [list $x1 $y1]]]
    set chain {}
    set previous $node
    for {set index 1} {$index <= $count} {incr index} {
        set name "sram_clkrep_[string map {. _} [$macro getName]]_$index"
        set repeater [odb::dbInst_create $::block $::buffer_master $name]
        set net [odb::dbNet_create $::block "${name}_clk"]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $previous
        [$repeater findITerm X] connect $net
        set fraction [expr {double($index) / ($count + 1)}]
        $repeater setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
        $repeater setPlacementStatus PLACED
        lappend chain $repeater $net
        set previous $net
    }
    $input connect $previous
    dict set ::chains $macro $chain
    return [expr {$count + 1}]
}

# A macro within the window keeps its node in later rounds. Choosing all
# of them again made a settled macro drift out while another came in. A
# macro outside it never takes a node that it has tried, because the
# guessed stage delay can swing between two nodes, and it falls back to
# the best node it has measured if the rounds run out.
proc measure {macro} {
    return [slow_latency [sta::find_pin [[lindex [dict get $::sram_clocks $macro] 0] getName]]]
}

set stages  [dict create]
set settled [dict create]
set tried   [dict create]
set best    [dict create]
foreach round {1 2 3 4 5 6 7 8} {
    set taken {}
    dict for {macro entry} $stages {
        if {[dict exists $settled $macro]} {
            lappend taken [lindex $entry 0]
        }
    }
    dict for {macro buffer} $sram_buffers {
        if {[dict exists $settled $macro]} {
            continue
        }
        set avoid [concat $taken [expr {[dict exists $tried $macro] ? [dict get $tried $macro] : {}}]]
        lassign [choose_node [dict get $sram_clocks $macro] [dict get $stage_delay $macro] $avoid] node miss far where
        dict set stages $macro [list $node [hang $macro $buffer $node $where] $where]
        dict lappend tried $macro $node
        lappend taken $node
    }
    estimate_parasitics -placement
    worst_slack -max
    set worst 0.0
    dict for {macro buffer} $sram_buffers {
        lassign [dict get $stages $macro] node count where
        set start [dict get $node_latency [$node getName]]
        set arrival [measure $macro]
        set miss [expr {abs($arrival - $sram_target)}]
        if {![dict exists $best $macro] || $miss < [lindex [dict get $best $macro] 0]} {
            dict set best $macro [list $miss $node $where]
        }
        if {$miss <= $sram_clock_window} {
            dict set settled $macro 1
        } else {
            dict unset settled $macro
            dict set stage_delay $macro [expr {($arrival - $start) / $count}]
        }
        set worst [expr {max($worst, $miss)}]
        puts [format "  %-30s from %-40s at %.3f ns, %d stages, pins at %.3f ns" \
            [$macro getName] [$node getName] $start $count $arrival]
    }
    puts [format "SRAM clock round %d: worst %.3f ns from the target" $round $worst]
    if {$worst <= $sram_clock_window} {
        break
    }
}

if {$worst > $sram_clock_window} {
    dict for {macro buffer} $sram_buffers {
        if {![dict exists $settled $macro]} {
            lassign [dict get $best $macro] miss node where
            dict set stages $macro [list $node [hang $macro $buffer $node $where] $where]
        }
    }
    estimate_parasitics -placement
    worst_slack -max
    set worst 0.0
    dict for {macro buffer} $sram_buffers {
        set arrival [measure $macro]
        set worst [expr {max($worst, abs($arrival - $sram_target))}]
        puts [format "  %-30s from %-40s, pins at %.3f ns" [$macro getName] [[lindex [dict get $stages $macro] 0] getName] $arrival]
    }
    puts [format "SRAM clock, best nodes: worst %.3f ns from the target" $worst]
}
if {$worst > $sram_clock_window} {
    error [format "SRAM clock %.3f ns from the target after eight rounds" $worst]
}

# ============================================================================
# Timing repair
# ============================================================================

repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 9_clock_tree
write_db $build_dir/9_clock_tree.odb
