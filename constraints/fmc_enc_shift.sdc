# ============================================================================
# fmc_enc_shift.sdc  Scan shift and capture mode constraints
# ============================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---- Mode -------------------------------------------------------------------
# test_mode is strapped high for the whole test, which bypasses the reset
# synchronizer. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fmc_enc_ports.sdc]

# ---- Scan ports -------------------------------------------------------------
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -max 6.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ---- Reset ------------------------------------------------------------------
# The tester drives rst_n in step with the scan clock, and with the
# synchronizer bypassed it reaches every flop directly, so it is timed as a
# synchronous input with full recovery and removal checks.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
