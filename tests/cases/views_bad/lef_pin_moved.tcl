# ============================================================================
# lef_pin_moved.tcl    Abstract with one pin moved to TopMetal2
# ============================================================================

set handle [open $lef.new]
set text [read $handle]
close $handle
if {![regsub {(PIN cls_tvalid\n(?:[^\n]*\n)*?\s*LAYER )Metal3 ;} $text {\1TopMetal2 ;} text]} {
    error "case: cls_tvalid has no Metal3 shape in $lef.new"
}
set handle [open $lef.new w]
puts -nonewline $handle $text
close $handle
