# ============================================================================
# late_fall.sdc  Functional constraints with rst_n falling 2.0 ns late
# ============================================================================

source [file join [file dirname [info script]] ../../../constraints/fmc_enc_func.sdc]

# A reset register that drives rst_n 2.0 ns after the edge, against the 0.5 ns
# that the interface allows. The stream outputs must then miss their budgets.
set reset_fall_ns 2.0
set_max_delay -ignore_clock_latency [expr {7.27 - 0.22 - $reset_fall_ns}] -fall_from [get_ports rst_n] -to $stream_outputs
