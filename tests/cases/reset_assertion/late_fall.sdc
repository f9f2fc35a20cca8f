# ============================================================================
# late_fall.sdc  Functional constraints with rst_n falling 2.0 ns late
# ============================================================================

source [file join [file dirname [info script]] ../../../constraints/fmc_enc_func.sdc]

# A reset register that drives rst_n 2.0 ns after the edge, beyond its 0.5 ns
# budget. The stream outputs must then miss their output budgets in setup.
set_input_delay {*}$outside -fall -max 2.0 [get_ports rst_n]
