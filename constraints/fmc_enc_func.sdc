# ============================================================================
# fmc_enc_func.sdc  Functional mode constraints
# ============================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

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

# ---- Scan ports -------------------------------------------------------------
# The chains still link the flops in this mode, so the scan ports get the
# pixel stream's budget to keep every path timed.
set_input_delay  {*}$outside -max 2.9 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ---- Reset ------------------------------------------------------------------
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous to clk and reaches only the two-stage reset
# synchronizer in this mode. The synchronizer resolves the release, so only the
# wire to it is bounded.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
# Hold (removal) is meaningless for an asynchronous release that the
# synchronizer resamples.
set_false_path -hold -from [get_ports rst_n]
