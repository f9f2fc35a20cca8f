# ============================================================================
# extract.tcl  Extraction of a saved database in a session of its own
# ============================================================================
# The closing stage (route_close.tcl) has each round's database extracted
# here: a read-back routed database that has been extracted in a session
# stops the router there with DRT-1010 (trial t18).

source $::env(FLOW_DIR)/common.tcl
load_stage $::env(EXTRACT_DB) 1
extract_to_spef $::env(EXTRACT_NAME)
puts [format "extracted %s: setup %.3f ns, hold %.3f ns" $::env(EXTRACT_NAME) [sta::worst_slack -max] [sta::worst_slack -min]]
