# ============================================================================
# lef.tcl    Abstract of the routed block, checked as read back
# ============================================================================

source flow/views/views.tcl
read_database

set block [ord::get_db_block]
set die   [$block getDieArea]
set lef   $views_dir/$top.lef

# Every layer that holds a wire is obstructed over the whole block, so
# that the top routes nothing across it. TopMetal2 holds no shape.
write_abstract_lef -bloat_occupied_layers $lef.new

# ============================================================================
# Antenna areas
# ============================================================================

# The odb calls that return antenna areas take a vector argument that Tcl
# cannot pass, so a Python session of OpenROAD writes them to a table.
proc antenna_table {table args} {
    exec openroad -python -no_init -no_splash -exit flow/views/antenna_areas.py $table {*}$args >@ stdout 2>@ stderr
    set areas [dict create]
    set handle [open $table]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            lassign [split $line \t] master pin kind area layer
            dict lappend areas [list $master $pin] [list $kind $area $layer]
        }
    }
    close $handle
    file delete $table
    return $areas
}

# Gate and diffusion area of every cell pin on the port's net, given on
# the port's own layer
proc port_antenna {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        error "LEF: [$bterm getName] has shapes on {$layers}, not on one layer"
    }

    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set key [list [[$mterm getMaster] getName] [$mterm getName]]
            if {![dict exists $::cell_areas $key]} {
                error "LEF: [$bterm getName] reaches [join $key /], whose LEF has no antenna area"
            }
            foreach entry [dict get $::cell_areas $key] {
                lassign $entry kind area
                set $kind [expr {[set $kind] + $area}]
            }
        }
    }
    return [list [lindex $layers 0] $gate $diff]
}

set cell_areas [antenna_table $views_dir/antenna_cells.tsv $views_database]

set antenna_lines [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [port_antenna $bterm] layer gate diff
    set lines {}
    if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    if {$lines ne ""} {
        dict set antenna_lines [$bterm getName] $lines
    }
}

# The areas go below the USE line of each pin, where the cell LEF has them.
set handle [open $lef.new]
set text [read $handle]
close $handle
set edited {}
set pin ""
foreach line [split $text \n] {
    lappend edited $line
    regexp {^  PIN (\S+)$} $line -> pin
    if {[regexp {^    USE \w+ ;$} $line] && [dict exists $antenna_lines $pin]} {
        lappend edited {*}[dict get $antenna_lines $pin]
        dict unset antenna_lines $pin
    }
}
if {[dict size $antenna_lines]} {
    error "LEF: no USE line for the antenna areas of [dict keys $antenna_lines]"
}
set handle [open $lef.new w]
puts -nonewline $handle [join $edited \n]
close $handle

add_header $lef.new "$top abstract, written by flow/views/lef.tcl from the routed database" {#}

if {[info exists ::env(LEF_CASE)]} {
    puts "case  $::env(LEF_CASE)"
    source $::env(LEF_CASE)
}

# ============================================================================
# Read back
# ============================================================================

set failures 0
proc fail {message} {
    puts "LEF FAIL $message"
    incr ::failures
}

set check [odb::dbDatabase_create]
odb::read_lef $check $tech_lef
set master [[odb::read_lef $check $lef.new] findMaster $top]
if {$master eq "NULL"} {
    error "LEF: $lef.new has no macro $top"
}
set width  [$master getWidth]
set height [$master getHeight]

proc shapes {mterm} {
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# ============================================================================
# Outline
# ============================================================================

if {[$master getType] ne "BLOCK"} {
    fail "class is [$master getType], not BLOCK"
}
if {$width != [$die dx] || $height != [$die dy]} {
    fail "size $width x $height differs from the die, [$die dx] x [$die dy]"
}

# ============================================================================
# Signal pins
# ============================================================================

# Edges of the interfaces, specification section 17.3
set interface_edges {
    west  {cur_* pri_* core_clk core_rst_n}
    east  {cls_*}
    north {dsc_* ring_*}
    south {scan_*}
}
set edge_layers [dict create \
    west  $pin_layer_horizontal \
    east  $pin_layer_horizontal \
    north $pin_layer_vertical \
    south $pin_layer_vertical]

proc interface_edge {name} {
    dict for {edge patterns} $::interface_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

proc on_edge {shape edge} {
    lassign $shape layer x0 y0 x1 y1
    switch $edge {
        west    { return [expr {$x0 == 0}] }
        east    { return [expr {$x1 == $::width}] }
        south   { return [expr {$y0 == 0}] }
        north   { return [expr {$y1 == $::height}] }
        default { return 0 }
    }
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "$name has no pin"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "$name is [$mterm getIoType], the block has [$bterm getIoType]"
    }

    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    set written [shapes $mterm]
    if {[lsort $written] ne [lsort $placed]} {
        fail "$name has shapes {$written}, the block {$placed}"
    }

    set edge [interface_edge $name]
    if {$edge eq ""} {
        fail "$name belongs to no interface edge"
        continue
    }
    foreach shape $written {
        if {[lindex $shape 0] ne [dict get $edge_layers $edge]} {
            fail "$name is on [lindex $shape 0], the $edge edge uses [dict get $edge_layers $edge]"
        }
        if {![on_edge $shape $edge]} {
            fail "$name at {[lrange $shape 1 end]} is not on the $edge edge"
        }
    }
}

set written_signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr written_signals
    }
}
if {$written_signals != $signal_pins} {
    fail "$written_signals signal pins written, the block has $signal_pins"
}

# ============================================================================
# Antenna data
# ============================================================================

# Each pin must carry the areas recomputed from the database, within the
# rounding to four decimals in the LEF. A pin whose net reaches no cell
# carries none.
set abstract_areas [antenna_table $views_dir/antenna_abstract.tsv $tech_lef $lef.new]
set gate_pins 0
set diff_pins 0
set bare_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [port_antenna $bterm] layer gate diff
    set key [list $top $name]
    set entries [expr {[dict exists $abstract_areas $key] ? [dict get $abstract_areas $key] : {}}]
    if {$gate == 0 && $diff == 0} {
        lappend bare_pins $name
    }
    if {$entries eq "" && ($gate > 0 || $diff > 0)} {
        fail "$name has no antenna data"
        continue
    }
    foreach {kind expected} [list gate $gate diff $diff] {
        set found [lsearch -all -inline -exact -index 0 $entries $kind]
        if {$found eq ""} {
            if {$expected > 0} {
                fail "$name has no antenna $kind area, the block has [format %.4f $expected]"
            }
            continue
        }
        if {[llength $found] > 1} {
            fail "$name has [llength $found] antenna $kind areas"
            continue
        }
        lassign [lindex $found 0] - area written_layer
        if {$expected == 0} {
            fail "$name has an antenna $kind area of $area, the block has none"
            continue
        }
        if {abs($area - $expected) > 0.00005} {
            fail "$name has an antenna $kind area of $area, the block [format %.4f $expected]"
        }
        if {$written_layer ne $layer} {
            fail "$name has its antenna $kind area on $written_layer, its shape on $layer"
        }
        incr ${kind}_pins
    }
}
puts "antenna  $gate_pins pins with gate area, $diff_pins with diffusion area, [llength $bare_pins] reaching no cell ([join $bare_pins {, }])"

# ============================================================================
# Supply pins
# ============================================================================

foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        fail "$net has no $use pin"
        continue
    }
    set straps 0
    foreach bpin [[$block findBTerm $net] getBPins] {
        incr straps [llength [$bpin getBoxes]]
    }
    set written [shapes $mterm]
    if {[llength $written] != $straps} {
        fail "$net has [llength $written] shapes, the block $straps TopMetal1 straps"
    }
    foreach shape $written {
        if {[lindex $shape 0] ne "TopMetal1"} {
            fail "$net has a shape on [lindex $shape 0]"
        }
    }
}

# ============================================================================
# Obstructions
# ============================================================================

set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend obstructed $layer
    if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < $width || [$box yMax] < $height} {
        fail "the obstruction on $layer leaves part of the block open"
    }
}
set obstructed [lsort -unique $obstructed]
set expected [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]
if {$obstructed ne $expected} {
    fail "obstructions on {$obstructed}, expected {$expected}"
}
foreach mterm [$master getMTerms] {
    foreach shape [shapes $mterm] {
        if {[lindex $shape 0] eq "TopMetal2"} {
            fail "[$mterm getName] has a shape on TopMetal2"
        }
    }
}

if {$failures} {
    error "LEF: $failures failures in $lef.new"
}
file rename -force $lef.new $lef
puts "LEF ok: $lef, $signal_pins signal pins on their edges, [expr {$signal_pins - [llength $bare_pins]}] with antenna areas, VDD and VSS on TopMetal1, obstructions on [join $obstructed {, }]"
