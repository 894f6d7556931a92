# ============================================================================
# clock_wire_low.tcl    Bad case: a trunk net rerouted on Metal2
# ============================================================================

# The first routed trunk net gets a 40 um Metal2 wire from its driver's pin,
# far beyond pin access.
foreach net [$block getNets] {
    if {[string match clkbuf_core_t_*_clk [$net getName]] && [$net getWire] ne "NULL"} {
        break
    }
}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
    }
}
set x [$box xMin]
set y [$box yMin]
set encoder [odb::dbWireEncoder]
$encoder begin [$net getWire]
$encoder newPath [[$db getTech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 40 * int($units)}]
$encoder end
puts "bad case: [$net getName] rerouted on Metal2"
