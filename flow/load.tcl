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
# Parasitic estimate
# ============================================================================

# Layer values of the platform's correlation against extraction. Metal1
# capacitance is a small positive value where the fit went negative. The
# platform's via resistance is a tenth of the kit's (2 against 20 ohms a
# cut), which made routed paths read 0.17 ns fast on the first full pass,
# so the vias take the technology LEF's values.
proc set_estimate_rc {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

    set_layer_rc -via Via1    -resistance 20.0E-3
    set_layer_rc -via Via2    -resistance 20.0E-3
    set_layer_rc -via Via3    -resistance 20.0E-3
    set_layer_rc -via Via4    -resistance 20.0E-3
    set_layer_rc -via TopVia1 -resistance 4.0E-3
    set_layer_rc -via TopVia2 -resistance 2.2E-3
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
