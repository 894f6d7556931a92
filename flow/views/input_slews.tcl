# ============================================================================
# input_slews.tcl    Input slews that the specification's drivers give
# ============================================================================

source flow/views/views.tcl

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    error "views: CORNER must be slow or fast"
}
set corner $::env(CORNER)
set name   [corner_name $corner]
set spef   $views_dir/${top}_$name.spef
set sdc    $views_dir/$top.func.sdc
set slews  $views_dir/${top}_$name.inputs.sdc

require_file $spef
require_file $sdc
read_database
read_corner $corner
read_spef $spef
read_sdc $sdc

# The timing model is written without drivers, so that its setup and hold
# carry no driver delay, which the top's own driver would add a second
# time. Each input keeps the slew that its driver gives it here, so that
# the first gates inside are timed as in sign-off.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set handle [open $slews.new w]
puts $handle "# Input slews of $top at $name under the drivers of $sdc, written by flow/views/input_slews.tcl"
set count 0
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
        continue
    }
    set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
    foreach rf {rise fall} {
        foreach side {min max} {
            set slew [sta::time_sta_ui [$vertex slew $rf $side]]
            puts $handle [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $rf $side $slew $port_name]
        }
    }
    incr count
}
close $handle
file rename -force $slews.new $slews
puts "Input slews ok: $slews, $count inputs"
