# ============================================================================
# write_netlist.tcl    Verilog netlist of a placed or routed database
# ============================================================================

foreach name {SCAN_ODB SCAN_NETLIST} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(SCAN_ODB)]} {
    error "no database $::env(SCAN_ODB)"
}

read_db $::env(SCAN_ODB)
write_verilog -remove_cells {} $::env(SCAN_NETLIST)
