# ============================================================================
# load.tcl    Corners, libraries and constraints for a stage
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file constraints/$mode.sdc

# ============================================================================
# Corners
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [repair_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# ============================================================================
# Design
# ============================================================================

proc load_design {database} {
    read_db $::build_dir/$database
    read_sdc $::sdc_file
    set_estimate_rc
}

# Setup binds at the slow corner and hold at the fast one, so the worst
# figures over both corners are those of the binding corner.
proc report_stage_timing {stage {parasitics placement}} {
    estimate_parasitics -$parasitics
    set path $::build_dir/${stage}_timing.txt
    report_wns -max -digits 3 > $path
    report_tns -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $path
    report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 >> $path
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $path
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
}
