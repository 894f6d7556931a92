# ============================================================================
# lef_antenna_removed.tcl    Abstract with the antenna data of one pin removed
# ============================================================================

set handle [open $lef.new]
set text [read $handle]
close $handle

set kept {}
set pin ""
set removed 0
foreach line [split $text \n] {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$pin eq "pri_tvalid" && [regexp {^\s+ANTENNA} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {!$removed} {
    error "case: pri_tvalid has no antenna data in $lef.new"
}

set handle [open $lef.new w]
puts -nonewline $handle [join $kept \n]
close $handle
