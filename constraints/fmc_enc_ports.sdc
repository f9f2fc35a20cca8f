# ============================================================================
# fmc_enc_ports.sdc  Margins, drivers and loads shared by both modes
# ============================================================================

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Margins ----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ---- Drivers and loads ------------------------------------------------------
# A block timing model is written without the outside driver (flow/views.tcl
# sets ::timing_model_view before it reads this file): with it,
# write_timing_model counts the driver's delay into every arc, and set_drive 0
# does not take a driving cell off (fast view of release 1.3's A0: minimum
# clock insertion 0.759 ns with the driver, 0.739 ns without).
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
