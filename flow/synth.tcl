# ============================================================================
# synth.tcl    Yosys synthesis to the IHP SG13G2 cells
# ============================================================================

yosys -import
package require json
source flow/settings.tcl

set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# ============================================================================
# Read
# ============================================================================

foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set include_args {}
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] {
        lappend include_args -I $dir
    }
}
set parameter_args [expr {$labels eq "" ? {} : [list -G LABELS=$labels]}]
read_slang --top $top {*}$parameter_args {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# ============================================================================
# Coarse synthesis
# ============================================================================

# read_slang elaborates the hierarchy flat. The kit cells behind the SRAM
# and clock-gate wrappers stay as instances, and the gates are kept even
# where their enables fold to a constant.
setattr -set keep 1 t:sg13g2_slgcp_1

synth -top $top -booth -run :fine

# ============================================================================
# Fine synthesis
# ============================================================================

synth -top $top -booth -noabc -run fine:check
chformal -remove
delete t:\$print

# Flops take the names of their output wires, so equivalence can pair them
# with the RTL registers.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero

# ABC sizes against a mid-strength driver and a light load at every port.
file mkdir $build_dir
set channel [open $build_dir/abc.constr w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel

# The default ABC script gives slow logic on this kit, so a delay-driven
# mapping with sizing is used and its buffers are removed at the floorplan.
abc -script flow/abc_delay.script -liberty $cell_lib {*}$dont_use_args -D $abc_period_ps -constr $build_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# ============================================================================
# Reports
# ============================================================================

tee -o $build_dir/synth_check.txt check
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_args

# Logic cells leave out buffers, ties and macros, as the size limit does
set channel [open $build_dir/synth_stat.json]
set stat [json::json2dict [read $channel]]
close $channel
set counts [dict get $stat modules \\$top num_cells_by_type]
set total 0
set buffers 0
set ties 0
set macros 0
dict for {cell count} $counts {
    incr total $count
    switch -glob -- $cell {
        sg13g2_buf_*  { incr buffers $count }
        sg13g2_tie*   { incr ties $count }
        RM_IHPSG13_*  { incr macros $count }
    }
}
set report [open $build_dir/synth_cells.txt w]
foreach {label value} [list \
        "LABELS"                  [expr {$labels eq "" ? "RTL default" : $labels}] \
        "cells"                   $total \
        "buffers"                 $buffers \
        "ties"                    $ties \
        "macros"                  $macros \
        "standard cells"          [expr {$total - $macros}] \
        "logic cells"             [expr {$total - $macros - $buffers - $ties}]] {
    set line [format "%-16s %8s" $label $value]
    puts $report $line
    log $line
}
close $report

check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
