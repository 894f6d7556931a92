# ============================================================================
# power_estimate.tcl    Power at the typical corner before sign-off
# ============================================================================
#
# Gives a database before routing the workload's activity of a sign-off
# run (POWER_ACTIVITY, the activity script that sign-off's power check
# wrote), so that clock networks can be compared at the tree stage. Cells
# that the run did not have, such as a new tree's buffers, take the
# activity of the clock gate above them or of the clock port.

source flow/settings.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/9_clock_tree.odb"}]
set activity $::env(POWER_ACTIVITY)
set report   [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$build_dir/power_estimate.txt"}]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_typical_suffix.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_estimate_rc
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ============================================================================
# Activity
# ============================================================================

namespace eval ::so {}
source $activity

set block [ord::get_db_block]
set annotated 0
set inherited 0

# Clock network cells below each gate or port take its output's activity
proc clock_activity {net value} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)_} $master]} {
            continue
        }
        set name [$inst getName]
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            set key "[string map {\\ {}} $name].[[$pin getMTerm] getName]"
            if {![info exists ::so::activity($key)]} {
                set ::so::activity($key) $value
                incr ::inherited
            }
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                clock_activity [$pin getNet] $value
            }
        }
    }
}

foreach clock {core_clk ring_clk} {
    clock_activity [$block findNet $clock] $::so::activity($clock)
}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set key "[string map {\\ {}} [$inst getName]].GCLK"
    if {![info exists ::so::activity($key)]} {
        error "no activity for $key in $activity"
    }
    clock_activity [[$inst findITerm GCLK] getNet] $::so::activity($key)
}

foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set handle [open $report w]
puts $handle "database    $database"
puts $handle "parasitics  $parasitics"
puts $handle "activity    $activity ($annotated pins annotated, $inherited clock cell pins from their gate or port)"
close $handle
report_power >> $report
report_power
puts "power estimate written to $report"
