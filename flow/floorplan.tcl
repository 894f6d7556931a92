# ============================================================================
# floorplan.tcl    Netlist, outline, rows and tracks
# ============================================================================

source flow/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $top
read_sdc $sdc_file
set_estimate_rc

# ABC buffers go before sizing; repair_design rebuffers from placement.
remove_buffers

# ============================================================================
# Outline
# ============================================================================

# The core is the die less the margin, snapped inward to whole sites and
# rows so that the rows fill it exactly.
set core_x0 [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set core_x1 [expr {floor(($die_width - $core_margin) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {floor(($die_height - $core_margin) / $row_height + 1e-6) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name

# ============================================================================
# Tracks
# ============================================================================

# Signal tracks on the cell grid (0.48 um across, 0.42 um up) in place of
# the layer pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

write_db $build_dir/1_floorplan.odb
