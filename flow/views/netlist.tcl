# ============================================================================
# netlist.tcl    Final netlist with and without supply pins
# ============================================================================

source flow/views/views.tcl
read_database

write_verilog $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/$top.pg.v
