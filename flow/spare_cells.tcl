# ============================================================================
# spare_cells.tcl    Spare gates and flops for metal-only ECOs
# ============================================================================

# Sourced by detail_place.tcl after the tie cells are split, so that each
# cluster keeps one tie cell of its own.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ============================================================================
# Regions from the macro rows
# ============================================================================

proc macro_box {pattern} {
    set box {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {$box eq {}} {
        error "spare cells: no macro matches $pattern"
    }
    return $box
}

set south  [macro_box {band_[01]\M}]
set lower  [macro_box {band_[23]\M}]
set upper  [macro_box {line|record_0\M}]
set north  [macro_box {record_[12]\M}]
set macros [macro_box {.}]

set halo [expr {round($macro_halo * $units)}]
set spare_regions [dict create \
    west     [list [$core xMin] [$core yMin] [expr {[lindex $macros 0] - $halo}] [$core yMax]] \
    fetch    [list [lindex $macros 0] [expr {[lindex $south 3] + $halo}] [$core xMax] [expr {[lindex $lower 1] - $halo}]] \
    labeling [list [lindex $macros 0] [expr {[lindex $upper 3] + $halo}] [$core xMax] [expr {[lindex $north 1] - $halo}]]]

# ============================================================================
# Cluster contents
# ============================================================================

# About 1% of the logic cells, in clusters of ten with one tie cell each:
# gates that can build most small fixes, a strong buffer and two flops.
set spare_cluster {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2
    sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_share 0.01

set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_tie* [$master getName]]} {
        incr logic_cells
    }
}
set clusters_per_region [expr {int(ceil($logic_cells * $spare_share / [llength $spare_cluster] / 3.0))}]

# ============================================================================
# Placement on a grid in each region
# ============================================================================

set tie_master [$db findMaster [lindex $tie_low 0]]
set spare_count 0
dict for {region box} $spare_regions {
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, int(round(sqrt($clusters_per_region * double($width) / $height))))}]
    set rows    [expr {int(ceil($clusters_per_region / double($columns)))}]
    for {set index 0} {$index < $clusters_per_region} {incr index} {
        set column [expr {$index % $columns}]
        set row    [expr {$index / $columns}]
        set x [expr {$x0 + int(($column + 0.5) * $width / $columns)}]
        set y [expr {$y0 + int(($row + 0.5) * $height / $rows)}]
        set prefix spare_${region}_$index

        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED

        set cell 0
        foreach name $spare_cluster {
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$cell]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation [expr {$x + ($cell % 5 + 1) * 8 * $units}] [expr {$y + ($cell / 5) * round($row_height * $units)}]
            $inst setPlacementStatus PLACED
            incr cell
            incr spare_count
        }
    }
}
puts "spare cells: $spare_count in [expr {3 * $clusters_per_region}] clusters, for $logic_cells logic cells"

# Supplies are joined here, because global_connect passes over dont_touch
# cells and left every spare gate's VDD and VSS open in run C2.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply_nets $type]} {
            $iterm connect [dict get $supply_nets $type]
        }
    }
}

# Repair leaves the spares alone. Spare flops stay free, because the tree
# builder stops on a dont_touch flop.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
