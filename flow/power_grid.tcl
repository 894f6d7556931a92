# ============================================================================
# power_grid.tcl    Rails, Metal5 and TopMetal1 straps, SRAM grid
# ============================================================================

source flow/load.tcl
load_design 4_scan_replace.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Each Metal5 strap is centred between two rails and kept narrow. Over a
# rail, or wider than about 2 um, it leaves the rail beside it without a
# stacked via to TopMetal1 (PDN-0178).
set metal5_pitch   [expr {$metal5_rows * $row_height}]
set metal5_offset  [expr {1.5 * $row_height - $metal5_width / 2.0}]
set metal5_spacing [expr {$metal5_pitch / 2.0 - $metal5_width}]

# A TopMetal1 pair is centred in the channel between band 0 and band 1,
# because the rows there are too narrow to meet a strap of each net by
# chance.
foreach inst [$block getInsts] {
    if {[regexp {band_0\M} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set channel_west [expr {[[$inst getBBox] xMax] / double($units)}]
    }
}
set pair_width  [expr {2 * $top1_width + $top1_spacing}]
set pair_x      [expr {$channel_west + $band_channel / 2.0 - $pair_width / 2.0}]
set top1_offset [expr {fmod($pair_x - [$core xMin] / double($units), $top1_pitch)}]

# TopMetal1 straps carry the block pins. Metal1 rails reach them through
# stacked vias, and the Metal5 straps join them at every crossing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset -spacing $top1_spacing

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes.
# The periphery's VDD! stubs are only 38.8 um high, so a 15 um pitch puts
# two Metal5 straps of each net across them in either orientation.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset 2.0 -spacing 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Check
# ============================================================================

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} {
    error "$open supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_power_grid.odb
