# ============================================================================
# chain_broken.tcl  One scan flop's scan input left open
# ============================================================================
# rule: scan_chains

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SCD] disconnect
        break
    }
}
