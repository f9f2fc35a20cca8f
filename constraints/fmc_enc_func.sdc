# ============================================================================
# fmc_enc_func.sdc  Functional mode constraints
# ============================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The reset's assertion is timed through the registers' clear arcs (Reset
# below). The timer reads this before it builds its graph.
set ::sta_preset_clear_arcs_enabled 1

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---- Mode -------------------------------------------------------------------
# test_mode is strapped low in functional operation, which selects the
# synchronized reset.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low outside scan shift, so the flops capture their functional
# inputs and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fmc_enc_ports.sdc]

# ---- Pixel stream -----------------------------------------------------------
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] s_axis_tlast}]
set_input_delay  {*}$outside -max 2.9 $pixel_inputs
set_input_delay  {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# ---- Code stream ------------------------------------------------------------
set code_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay  {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.6 $code_outputs
set_output_delay {*}$outside -min 0.0 $code_outputs

# ---- Scan ports -------------------------------------------------------------
# scan_in is tied low at chip level outside test, as the integration notes
# require, so the first flop of each chain captures a constant there.
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out toggles with the last flop of each chain in mission mode too, so it
# keeps its 6 ns budget here.
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ---- Reset ------------------------------------------------------------------
# rst_n may be released from any domain. The two-stage synchronizer resolves
# the release, so only the wire to the synchronizer is bounded, and removal is
# meaningless there. The input delay counts from the clock source, not from
# the tree, because every bound on rst_n ignores clock latency.
set reset_sync_pins [get_pins {u_reset_sync.stage_first_reg/RESET_B u_reset_sync.stage_second_reg/RESET_B}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_n]

# A reset of the encoder alone, with the stream partners running, falls from
# a register on clk at most 0.5 ns after the edge at the mean clock arrival
# (interface section 7). The clear arcs carry that fall through the
# synchronizer, the reset tree and the port registers' clear to the stream
# outputs. The bound is the period less the setup uncertainty and the 0.5 ns,
# and the timer takes each output's delay off it, so that the outputs settle
# within their own budgets before the partners' next edge.
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast s_axis_tready}]
set reset_fall_ns 0.5
set_max_delay -ignore_clock_latency [expr {7.27 - 0.22 - $reset_fall_ns}] -fall_from [get_ports rst_n] -to $stream_outputs

# Only the registers that drive the stream outputs keep their clear arcs, so
# that the fall is traced to the outputs without flooding the timer. Every
# other register is held clear until the release, so what its clear does in
# that cycle reaches only captures that are never used.
set port_registers {}
foreach cell [get_fanin -to $stream_outputs -flat -only_cells -startpoints_only] {
    dict set port_registers [get_full_name $cell] 1
}
set held_registers {}
foreach cell [all_registers -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {![dict exists $port_registers $name] && $name ne "u_reset_sync.stage_second_reg"} { lappend held_registers $cell }
}
set_disable_timing -from RESET_B -to Q $held_registers

# The port registers' own clear also reaches register data pins, clock-gate
# enables and SRAM inputs within that cycle. Every register is held clear
# until the release, a clock gate drives only registers held clear, and the
# memories are never read before they are written after reset, so those
# captures are never used.
set unused_captures [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "lib_pin_name =~ A_MEN || lib_pin_name =~ A_WEN || lib_pin_name =~ A_REN || lib_pin_name =~ A_ADDR* || lib_pin_name =~ A_DIN* || lib_pin_name =~ A_BM*"]]
set_false_path -fall_from [get_ports rst_n] -to $unused_captures

# stage_second falls only by its clear. Its clock loads it with stage_first,
# which is 1 from the first edge after the release, so a clocked fall never
# happens.
set_false_path -from [get_pins u_reset_sync.stage_second_reg/CLK] -fall_through [get_pins u_reset_sync.stage_second_reg/Q]
