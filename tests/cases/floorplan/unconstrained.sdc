# ============================================================================
# unconstrained.sdc  A clock with no port budgets
# ============================================================================
# rule: constrained

create_clock -name clk -period 7.27 [get_ports clk]
