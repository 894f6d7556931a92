# ============================================================================
# sdc.tcl    Constraints of one mode as the top reads them
# ============================================================================

source flow/views/views.tcl

if {![info exists ::env(MODE)] || ![file exists constraints/$::env(MODE).sdc]} {
    error "views: MODE must name a mode under constraints/"
}
set mode $::env(MODE)
set sdc  $views_dir/$top.$mode.sdc

# Both corners with their routed parasitics, so that the register chosen
# as the mean clock arrival is the one that sign-off takes at each.
read_database
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    set spef $views_dir/${top}_[corner_name $corner].spef
    require_file $spef
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $sdc.new

# ============================================================================
# Clock ports without drivers
# ============================================================================

# The top drives the clock pins from its own tree, so their drivers are
# left out, and the insertion delay counts from the pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set handle [open $sdc.new]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
    error "views: $dropped clock drivers found for [llength $clock_ports] clock ports {$clock_ports}"
}
set handle [open $sdc.new w]
puts -nonewline $handle [join $kept \n]
close $handle

add_header $sdc.new "$top, mode $mode, written by flow/views/sdc.tcl from constraints/$mode.sdc on the routed database" {#}
file rename -force $sdc.new $sdc
puts "SDC ok: $sdc, drivers of [join $clock_ports {, }] left out"
