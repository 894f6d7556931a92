# ============================================================================
# macro_place.tcl    SRAM block flush with the east core edge
# ============================================================================

source flow/load.tcl
load_design 1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# ============================================================================
# Find the macros
# ============================================================================

# Each role is found by its master and by the wrapper instance name that
# the RTL gives it.
set roles {
    band_0   RM_IHPSG13_1P_512x64_c2_bm_bist {band_0\M}
    band_1   RM_IHPSG13_1P_512x64_c2_bm_bist {band_1\M}
    band_2   RM_IHPSG13_1P_512x64_c2_bm_bist {band_2\M}
    band_3   RM_IHPSG13_1P_512x64_c2_bm_bist {band_3\M}
    line     RM_IHPSG13_2P_512x32_c2_bm_bist {line}
    record_0 RM_IHPSG13_2P_256x32_c2_bm_bist {record_0\M}
    record_1 RM_IHPSG13_2P_256x32_c2_bm_bist {record_1\M}
    record_2 RM_IHPSG13_2P_256x32_c2_bm_bist {record_2\M}
}

set macro [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $sram_masters} {
        continue
    }
    set matched {}
    foreach {role role_master pattern} $roles {
        if {$master eq $role_master && [regexp $pattern [$inst getName]]} {
            lappend matched $role
        }
    }
    if {[llength $matched] != 1} {
        error "macro [$inst getName] ($master) matches roles {$matched}"
    }
    if {[dict exists $macro $matched]} {
        error "two macros for $matched: [[dict get $macro $matched] getName] and [$inst getName]"
    }
    dict set macro $matched $inst
}
foreach {role role_master pattern} $roles {
    if {![dict exists $macro $role]} {
        error "no $role_master instance matches $pattern"
    }
}

proc width {role} {
    set master [[dict get $::macro $role] getMaster]
    return [expr {[$master getWidth] / double($::units)}]
}
proc height {role} {
    set master [[dict get $::macro $role] getMaster]
    return [expr {[$master getHeight] / double($::units)}]
}

# ============================================================================
# Rows of macros
# ============================================================================

proc row_above {y} {
    return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}]
}
proc row_below {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

# The west column lines up on the west edge of the band row, the east
# column is flush with the core.
set block_width [expr {[width band_0] + $band_channel + [width band_1]}]
set west_x [expr {$core_x1 - $block_width}]

set south_y  $core_y0
set lower_y  [row_above [expr {$south_y + [height band_0] + $fetch_height}]]
set upper_y  [row_above [expr {$lower_y + max([height band_2], [height band_3]) + $middle_gap}]]
set north_y  [row_below [expr {$core_y1 - max([height record_1], [height record_2])}]]

set placement [list \
    band_0   $west_x                             $south_y MX \
    band_1   [expr {$core_x1 - [width band_1]}]   $south_y MX \
    band_2   $west_x                             $lower_y R0 \
    band_3   [expr {$core_x1 - [width band_3]}]   $lower_y R0 \
    line     $west_x                             $upper_y MX \
    record_0 [expr {$core_x1 - [width record_0]}] $upper_y MX \
    record_1 $west_x                             $north_y R0 \
    record_2 [expr {$core_x1 - [width record_2]}] $north_y R0]

foreach {role x y orientation} $placement {
    set inst [dict get $macro $role]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $units / 5) * 5}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}

set labeling_height [expr {$north_y - $upper_y - max([height line], [height record_0])}]
if {$labeling_height < 300.0} {
    error [format "labeling region is %.1f um high, the core is too short" $labeling_height]
}

# ============================================================================
# Keep-outs
# ============================================================================

# Rows are cut a halo away from every macro. The gap between the middle
# rows also gets a hard blockage, because the macros' Metal4 supply pins
# reach both edges and a cell there would sit between two supply stripes.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
create_blockage -region [list $west_x [expr {$lower_y + max([height band_2], [height band_3])}] $core_x1 $upper_y]

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/2_macro_place.txt w]
foreach {role x y orientation} $placement {
    set inst [dict get $macro $role]
    set box [$inst getBBox]
    puts $report [format "%-9s %-40s %-3s %9.3f %9.3f %9.3f %9.3f" $role [$inst getName] $orientation \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
puts $report [format "fetch region    %7.2f um" [expr {$lower_y - $south_y - [height band_0]}]]
puts $report [format "middle gap      %7.2f um" [expr {$upper_y - $lower_y - [height band_2]}]]
puts $report [format "labeling region %7.2f um" $labeling_height]
puts $report [format "west strip      %7.2f um" [expr {$west_x - $core_x0}]]
close $report

write_db $build_dir/2_macro_place.odb
