# ============================================================================
# top_layer_settings.tcl  Signal routing allowed onto TopMetal2
# ============================================================================
# rule: routing_layers

source flow/settings.tcl
set signal_layers {Metal2 TopMetal2}
