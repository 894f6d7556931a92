# ============================================================================
# clock_wire_low.tcl    Bad case: a clock net rerouted on Metal2
# ============================================================================

# The first routed net below a clock gate gets a 40 um Metal2 wire from
# its first pin, far beyond pin access.
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        break
    }
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [$box xMin]
set y [$box yMin]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 40 * int($units)}] $y
$encoder end
puts "bad case: [$net getName] rerouted on Metal2"
