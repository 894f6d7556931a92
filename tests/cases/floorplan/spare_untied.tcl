# ============================================================================
# spare_untied.tcl    Frees one input of a spare gate from its tie
# ============================================================================

foreach inst [$block getInsts] {
    if {[string match spare_labeling_*_0 [$inst getName]]} {
        [$inst findITerm A] disconnect
        break
    }
}
