# ============================================================================
# liberty.tcl    Timing model of the block at one corner
# ============================================================================

source flow/views/views.tcl

# One corner a session. With both loaded, the model of the fast corner
# takes the slow corner's clock-to-output, which would hide hold misses at
# the top.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    error "views: CORNER must be slow or fast"
}
set corner  $::env(CORNER)
set name    [corner_name $corner]
set spef    $views_dir/${top}_$name.spef
set sdc     $views_dir/$top.func.sdc
set slews   $views_dir/${top}_$name.inputs.sdc
set liberty $views_dir/${top}_$name.lib

foreach path [list $spef $sdc $slews] {
    require_file $path
}
read_database
read_corner $corner
read_spef $spef

# ============================================================================
# Constraints without drivers
# ============================================================================

# No port has a driver, so that the insertion delay counts from the clock
# pin, as the top's tree will drive it, and setup and hold carry no driver
# delay. The data inputs keep the slews of their sign-off drivers.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $views_dir/${top}_$name.model.sdc
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $handle
read_sdc $model_sdc
read_sdc $slews

# ============================================================================
# Model
# ============================================================================

# The model is finished by flow/views/liberty_finish.py once this session
# ends, because the writer leaves the file incomplete until the exit.
write_timing_model -library_name ${top}_$name -cell_name $top $liberty.raw

set handle [open $liberty.supplies w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        puts $handle "[$net getName] [string tolower [$net getSigType]]"
    }
}
close $handle

# ============================================================================
# Early clock-to-output
# ============================================================================

# The model gives every clocked output its latest arrival only, so hold at
# the top would see the output too late. The shortest arrival, less the
# latest, is kept for each output and edge, without derates as in the
# model, and becomes a second, early arc.
unset_timing_derate
sta::worst_slack_cmd max
set handle [open $liberty.early w]
set count 0
foreach port [all_outputs] {
    set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
    set shifts {}
    foreach rf {rise fall} {
        set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
        set late  [sta::vertex_worst_arrival_path_rf $vertex $rf max]
        if {$early eq "NULL" || $late eq "NULL"} {
            continue
        }
        lappend shifts $rf [format %.5f [sta::time_sta_ui [expr {[$early arrival] - [$late arrival]}]]]
    }
    if {[llength $shifts] == 4} {
        puts $handle "[get_full_name $port] $shifts"
        incr count
    }
}
close $handle

set handle [open $views_dir/parasitics.txt]
puts "Liberty: $liberty.raw, $count clocked outputs, [string trim [read $handle]]"
close $handle
