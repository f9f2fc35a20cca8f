# ============================================================================
# views.tcl  Hand-off views of the final block, one corner
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)

set build   $::env(BUILD)
set corner  $::env(VIEW_CORNER)
set views   $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# ---- One corner -------------------------------------------------------------
# Each corner is written in a session of its own. With several corners
# loaded, a timing model takes the slow clock-to-output into the fast view.
set cell_corner(typ) typ_1p20V_25C
set sram_corner(typ) typ_1p20V_25C
foreach lib [corner_libs $corner] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_db $build/6_final.odb

# ---- Constraints of a mode ----------------------------------------------------
# A session with VIEW_MODE set only writes that mode's SDC, resolved against
# the built tree and with the outside driver. A timing model's session reads
# the SDC without the driver (see the driver's note in the ports SDC).
set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)]} {
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views/fmc_enc_$::env(VIEW_MODE).sdc
    exit
}
set ::timing_model_view 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# ---- Parasitics -------------------------------------------------------------
# The extraction reaches the timer only through a SPEF. Each corner's copy
# carries its wire capacitance scale: maximum at slow, minimum at fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views/fmc_enc_$corner.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set handle [open $views/fmc_enc_$corner.spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { error "no C_UNIT line of 1 PF" }
set handle [open $views/fmc_enc_$corner.spef w]
puts -nonewline $handle $text
close $handle
read_spef $views/fmc_enc_$corner.spef

# ---- Timing model -----------------------------------------------------------
write_timing_model -library_name fmc_enc_$corner $views/fmc_enc_$corner.lib

# ---- Corner-independent views -----------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fmc_enc.lef
}
