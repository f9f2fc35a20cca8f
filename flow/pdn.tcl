# ============================================================================
# pdn.tcl  Power grid for cells and SRAMs
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/2_floorplan.odb

# ---- Supply nets ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard-cell grid -----------------------------------------------------
# The TopMetal1 straps are the block's supply pins, fed by the chip grid where
# its TopMetal2 straps cross them. Between the straps a Metal1 rail carries
# a row's current for at most 38 um, which keeps its drop far below 3%.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- SRAM grid --------------------------------------------------------------
# The SRAM supply pins run upright on Metal4 (VDD! and VSS! over the whole
# height or its pin half, VDDARRAY! over the other half). Metal5 straps every
# 10 um cross all of them in either orientation and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 3_pdn
