# ============================================================================
# unmatched.sdc  The functional constraints plus one unmatched name
# ============================================================================
# rule: sdc_matches

source constraints/fmc_enc_func.sdc
# Names a port that the block does not have.
set_false_path -from [get_ports no_such_port]
