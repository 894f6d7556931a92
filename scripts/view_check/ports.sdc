# ============================================================================
# ports.sdc    Port budgets of the view check, from the clock pins
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.0  [get_ports ring_clk]
set_propagated_clock [all_clocks]

# ============================================================================
# Mode
# ============================================================================

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ============================================================================
# Budgets
# ============================================================================

# Outside delays of the functional mode (specification section 18.1), here
# counted from the edge at the block's clock pin, since that is the only
# reference that a timing model has. There is no derate and no
# uncertainty, because the model leaves both to the top.
set port_budgets {
    {cur_t*}                  core_clk   3.3    0.010
    {pri_t*}                  core_clk   4.2    0.030
    {cls_t*}                  core_clk   3.3    0.010
    {dsc_t*}                  core_clk   4.5    0.030
    {ring_in_* ring_out_*}    ring_clk  16.0    0.020
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
     scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
                              core_clk   3.333  0.010
    {scan_in[8] scan_out[8]}  ring_clk  16.0    0.010
}

foreach {patterns clock budget load} $port_budgets {
    set inputs  [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
        set_input_delay -clock $clock -max $budget $inputs
        set_input_delay -clock $clock -min 0.0     $inputs
    }
    if {[llength $outputs]} {
        set_load $load $outputs
        set_output_delay -clock $clock -max $budget $outputs
        set_output_delay -clock $clock -min 0.0     $outputs
    }
}

# ============================================================================
# Resets
# ============================================================================

# Each reset reaches registers of both clocks. It is timed against one
# clock at a time from that clock's edge, with no outside delay, so that
# its figure is the block's recovery time.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reset_ports

# Removal is not checked, as in the block's constraints, so the model has
# no hold arc on the resets.
set_false_path -hold -from $reset_ports
