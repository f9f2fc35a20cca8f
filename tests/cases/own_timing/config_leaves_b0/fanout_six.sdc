# ============================================================================
# fanout_six.sdc  The functional constraints with a fanout limit of 6 (B0)
# ============================================================================
# rule: leaf_fanout

source constraints/fmc_enc_func.sdc
set_max_fanout 6 [current_design]
