# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/4_scan_replace.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/placed.odb"}]

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}
proc pass {message} {
    puts "ok    $message"
}
proc expect {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } else {
        fail $message
    }
}

# ============================================================================
# Settings
# ============================================================================

expect {abs($die_width / $die_height - 1.6) < 0.005} [format "outline ratio %.4f in the settings is 1.6" [expr {$die_width / $die_height}]]
expect {$target_utilization == 56.0} "target utilization $target_utilization% in the settings is 56%"
expect {$middle_gap >= 10.0} "middle gap $middle_gap um in the settings is at least 10 um"
expect {$max_signal_layer eq "Metal5"} "top signal layer $max_signal_layer in the settings is Metal5"
expect {$min_clock_layer eq "Metal4" && $max_clock_layer eq "Metal5"} "clock layers $min_clock_layer to $max_clock_layer in the settings are Metal4 to Metal5"
expect {$core_chains == 8 && $ring_chain == 8} "settings give 8 core chains and chain 8 to the ring domain"

# ============================================================================
# Utilization at the first floorplan
# ============================================================================

# Standard cells with scan flops and before any placement repair, with
# the macros, over the core.
set first [odb::dbDatabase_create]
odb::read_db $first $floorplan_db
set block [[$first getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
# The outline was sized for 56% at RTL freeze and is fixed since. The
# changes after the freeze raised the figure (57.11% in specification
# section 19), and growth of more than about a point beyond that must be
# planned again.
set die [$block getDieArea]
expect {abs([$die dx] - round($die_width * $units)) == 0 && abs([$die dy] - round($die_height * $units)) == 0} \
    [format "die %.2f x %.2f um is the outline fixed at freeze" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
expect {$utilization >= 55.0 && $utilization <= 58.0} [format "utilization at the first floorplan %.2f%% lies within 55%% to 58%%" $utilization]

# ============================================================================
# Placed design
# ============================================================================

read_db $placed_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row   [expr {round($row_height * $units)}]

if {[info exists ::env(CHECK_CASE)]} {
    puts "case  $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

proc um {value} {
    return [expr {$value / double($::units)}]
}

expect {abs(double([$die dx]) / [$die dy] - 1.6) < 0.005} [format "die %.2f x %.2f um is 1.6:1" [um [$die dx]] [um [$die dy]]]

# ============================================================================
# Macros
# ============================================================================

set roles {
    band_0   RM_IHPSG13_1P_512x64_c2_bm_bist {band_0\M}   MX
    band_1   RM_IHPSG13_1P_512x64_c2_bm_bist {band_1\M}   MX
    band_2   RM_IHPSG13_1P_512x64_c2_bm_bist {band_2\M}   R0
    band_3   RM_IHPSG13_1P_512x64_c2_bm_bist {band_3\M}   R0
    line     RM_IHPSG13_2P_512x32_c2_bm_bist {line}       MX
    record_0 RM_IHPSG13_2P_256x32_c2_bm_bist {record_0\M} MX
    record_1 RM_IHPSG13_2P_256x32_c2_bm_bist {record_1\M} R0
    record_2 RM_IHPSG13_2P_256x32_c2_bm_bist {record_2\M} R0
}

set box [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {role master pattern orientation} $roles {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$role: [llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    dict set box $role [$inst getBBox]
    expect {[$inst getOrient] eq $orientation} "$role [$inst getName] is $orientation ([$inst getOrient])"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$role is fixed in place"
    set b [$inst getBBox]
    expect {[$b xMin] % 5 == 0 && [$b yMin] % 5 == 0} "$role is on the manufacturing grid"
    expect {([$b yMin] - [$core yMin]) % $row == 0} "$role starts on a row edge"
}
expect {[llength $macros] == 8} "the design holds 8 macros ([llength $macros])"

if {[dict size $box] == 8} {
    proc edge {role side} {
        return [[dict get $::box $role] $side]
    }

    foreach role {band_1 band_3 record_0 record_2} {
        expect {[edge $role xMax] == [$core xMax]} "$role is flush with the east core edge"
    }
    foreach role {band_0 band_1} {
        expect {[edge $role yMin] == [$core yMin]} "$role sits on the south core edge"
    }
    foreach role {record_1 record_2} {
        expect {[$core yMax] - [edge $role yMax] < $row} "$role sits on the north core edge"
    }
    expect {abs([um [edge band_1 xMin]] - [um [edge band_0 xMax]] - $band_channel) < 0.01} \
        [format "band 0 and band 1 are %.2f um apart" [um [expr {[edge band_1 xMin] - [edge band_0 xMax]}]]]
    expect {[edge band_2 yMin] == [edge band_3 yMin]} "band 2 and band 3 share a row"
    expect {[edge line yMin] == [edge record_0 yMin]} "line and record 0 share a row"
    expect {[edge line xMin] < [edge band_2 xMax] && [edge line xMax] > [edge band_2 xMin]} "line lies over band 2"
    expect {[edge record_0 xMin] < [edge band_3 xMax] && [edge record_0 xMax] > [edge band_3 xMin]} "record 0 lies over band 3"

    set fetch    [um [expr {[edge band_2 yMin] - max([edge band_0 yMax], [edge band_1 yMax])}]]
    set gap      [um [expr {[edge line yMin] - max([edge band_2 yMax], [edge band_3 yMax])}]]
    set labeling [um [expr {min([edge record_1 yMin], [edge record_2 yMin]) - max([edge line yMax], [edge record_0 yMax])}]]
    expect {$fetch >= 240.0 && $fetch <= 270.0} [format "fetch region is %.2f um high (about 250)" $fetch]
    expect {$gap >= 10.0} [format "middle rows are %.2f um apart (at least 10)" $gap]
    expect {$labeling >= 330.0 - $row_height} [format "labeling region is %.2f um high (about 330)" $labeling]

    # Hard keep-out over the whole middle gap
    set gap_box [odb::Rect x [edge band_2 xMin] [edge band_2 yMax] [edge band_3 xMax] [edge line yMin]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {![$blockage isSoft] && [$b xMin] <= [edge band_2 xMin] && [$b xMax] >= [edge band_3 xMax]
                && [$b yMin] <= max([edge band_2 yMax], [edge band_3 yMax]) && [$b yMax] >= [edge line yMin]} {
            set covered 1
        }
    }
    expect {$covered} "a hard placement blockage covers the middle gap"

    # No standard cell inside a macro halo
    set halo [expr {round($macro_halo * $units)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set b [$inst getBBox]
        dict for {role m} $box {
            if {[$b xMax] > [$m xMin] - $halo && [$b xMin] < [$m xMax] + $halo
                    && [$b yMax] > [$m yMin] - $halo && [$b yMin] < [$m yMax] + $halo} {
                if {$intruders < 5} {
                    puts "      [$inst getName] lies within the halo of $role"
                }
                incr intruders
            }
        }
    }
    expect {$intruders == 0} "no standard cell within $macro_halo um of a macro ($intruders)"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {[$pin_box xMin] == [$::die xMin]} {
                lappend sides [list west $layer [$pin_box yMin]]
            } elseif {[$pin_box xMax] == [$::die xMax]} {
                lappend sides [list east $layer [$pin_box yMin]]
            } elseif {[$pin_box yMin] == [$::die yMin]} {
                lappend sides [list south $layer [$pin_box xMin]]
            } elseif {[$pin_box yMax] == [$::die yMax]} {
                lappend sides [list north $layer [$pin_box xMin]]
            } else {
                lappend sides [list inside $layer 0]
            }
        }
    }
    return $sides
}

set expected_side {
    cur_*      west
    pri_*      west
    core_clk   west
    core_rst_n west
    cls_*      east
    dsc_*      north
    ring_*     north
    scan_*     south
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set placed [pin_side $bterm]
    if {$side eq "" || [llength $placed] != 1} {
        fail "port $name has [llength $placed] pin shapes and expected side '$side'"
        incr misplaced
        continue
    }
    lassign [lindex $placed 0] edge layer along
    if {$edge ne $side} {
        fail "port $name is on the $edge edge, not the $side edge"
        incr misplaced
    } elseif {$layer ni $signal_layers} {
        fail "port $name is on $layer"
        incr misplaced
    } elseif {$edge in {north south} && [dict exists $box band_0] && $along >= [[dict get $box band_0] xMin]} {
        fail "port $name is not over the west strip"
        incr misplaced
    } elseif {$edge eq "east" && [dict size $box] == 8
              && ($along < [[dict get $box line] yMax] || $along > [[dict get $box record_1] yMin])} {
        fail "port $name is not beside the labeling region"
        incr misplaced
    }
}
expect {$misplaced == 0} "every port is on its edge and layer"

# ============================================================================
# Layers
# ============================================================================

set high 0
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set name [$layer getName]
            if {$name eq "TopMetal2" || (!$special && $name ni $signal_layers)} {
                incr high
            }
        }
    }
    set wire [$net getWire]
    if {!$special && $wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
                incr high
            }
        }
    }
}
expect {$high == 0} "no signal above Metal5 and no supply on TopMetal2 ($high shapes)"

# ============================================================================
# Spare cells
# ============================================================================

# Spares are named spare_REGION_CLUSTER_CELL, with one tie cell per
# cluster. Each lies in its region, every input is tied low, and no output
# drives a net, so a metal-only ECO can take any of them.
set spares [dict create west 0 fetch 0 labeling 0]
set logic_cells 0
set misplaced 0
set untied 0
set driving 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    if {![regexp {^spare_(west|fetch|labeling)_[0-9]+_[0-9]+$} [$inst getName] -> region]} {
        incr logic_cells
        continue
    }
    dict incr spares $region
    set b [$inst getBBox]
    if {[dict size $box] == 8} {
        set west_edge [tcl::mathfunc::min {*}[lmap role [dict keys $box] {edge $role xMin}]]
        switch $region {
            west     { set inside [expr {[$b xMax] <= $west_edge}] }
            fetch    { set inside [expr {[$b xMin] >= $west_edge && [$b yMin] >= max([edge band_0 yMax], [edge band_1 yMax])
                                         && [$b yMax] <= min([edge band_2 yMin], [edge band_3 yMin])}] }
            labeling { set inside [expr {[$b xMin] >= $west_edge && [$b yMin] >= max([edge line yMax], [edge record_0 yMax])
                                         && [$b yMax] <= min([edge record_1 yMin], [edge record_2 yMin])}] }
        }
        if {!$inside} {
            incr misplaced
            puts "      [$inst getName] lies outside the $region region"
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tielo [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                incr untied
                puts "      [$inst getName]/[[$iterm getMTerm] getName] is not tied low"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            incr driving
            puts "      [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
set spare_total [tcl::mathop::+ {*}[dict values $spares]]
set share [expr {100.0 * $spare_total / max(1, $logic_cells)}]
expect {$share >= 0.8 && $share <= 1.5} [format "%d spare cells, %.2f%% of %d logic cells (about 1%%)" $spare_total $share $logic_cells]
dict for {region count} $spares {
    expect {$count > 0} "$count spare cells in the $region region"
}
expect {$misplaced == 0} "every spare cell lies in its region ($misplaced outside)"
expect {$untied == 0} "every spare input is tied low ($untied not)"
expect {$driving == 0} "no spare output drives a load ($driving do)"

# ============================================================================
# Scan chains
# ============================================================================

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

proc clock_port {net} {
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            return $source
        }
        set inst [$source getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_*   { set net [[$inst findITerm A] getNet] }
            default        { return "" }
        }
    }
    return ""
}

# Scan data pins and ports fed by a net, through buffers
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set loads [concat $loads [scan_loads [[$inst findITerm X] getNet]]]
        }
    }
    return $loads
}

proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        lassign [driver $net] kind source
        if {$kind ne "pin"} {
            return 0
        }
        set other [$source getInst]
        set master [[$other getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$other findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[string match sg13g2_sdf* $master]} {
            return [expr {[clock_port [[$other findITerm CLK] getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}]
        }
        return 0
    }
    return 0
}

set flops {}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
        if {[[$inst findITerm SCE] getNet] ne "NULL"} {
            incr stitched
        }
    } elseif {[string match sg13g2_df* $master]} {
        fail "flop [$inst getName] is not a scan flop"
    }
}

if {$stitched == 0} {
    puts "note  scan chains are not stitched yet"
} else {
    set seen [dict create]
    set lengths {}
    for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "chain $chain has no scan_in port net"
            lappend lengths 0
            continue
        }
        set net [$port getNet]
        set members {}
        set ended 0
        while {!$ended} {
            set loads [scan_loads $net]
            set flop_loads [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]}}]
            if {[list port "scan_out\[$chain\]"] in $loads} {
                set ended 1
            } elseif {[llength $flop_loads] != 1} {
                fail "chain $chain breaks after [llength $members] flops ([llength $flop_loads] scan loads)"
                break
            } else {
                set inst [lindex $flop_loads 0]
                if {[dict exists $seen $inst]} {
                    fail "flop [$inst getName] is in two chains or a loop"
                    break
                }
                dict set seen $inst $chain
                lappend members $inst
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    fail "chain $chain stops at [$inst getName], whose Q is open"
                    break
                }
            }
        }
        lappend lengths [llength $members]
        if {![llength $members]} {
            fail "chain $chain holds no flop"
            continue
        }
        set domains [lsort -unique [lmap inst $members {clock_port [[$inst findITerm CLK] getNet]}]]
        set wanted [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
        expect {$domains eq $wanted} "chain $chain holds [llength $members] flops of $domains only"
        foreach end [list [lindex $members 0] [lindex $members end]] {
            if {[first_stage $end]} {
                fail "chain $chain starts or ends on synchronizer first stage [$end getName]"
            }
        }
    }
    expect {[dict size $seen] == [llength $flops]} "every scan flop is in a chain ([dict size $seen] of [llength $flops])"
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    expect {$shortest > 0 && $longest <= 1.1 * $shortest} "core chains are balanced within 10% ($shortest to $longest)"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
