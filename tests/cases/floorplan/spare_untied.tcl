# ============================================================================
# spare_untied.tcl    Frees one input of a spare gate from its tie
# ============================================================================

set inst [$block findInst spare_labeling_0_0]
set iterm [$inst findITerm A]
$inst setDoNotTouch 0
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
