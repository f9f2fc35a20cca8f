# ============================================================================
# synth_unit.tcl  Yosys synthesis of one unit for an ECO
# ============================================================================

yosys -import
source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)

set top      $::env(UNIT)
set output   $::env(UNIT_NETLIST)
set slow_lib [lindex [corner_libs slow] 0]

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# ---- Read and map -------------------------------------------------------------
# The unit is mapped with the design's own ABC script and period, so that its
# cells are those that a full synthesis would choose.
read_liberty -lib $slow_lib
read_slang --top $top {*}$::env(UNIT_FILES)
hierarchy -check -top $top
synth -top $top -flatten -run :fine
opt -full
# Han-Carlson carry tree: in a trial synthesis of the unit alone (ABC's load
# 30 fF; timed with buf_4 drive and 30 fF an output at the slow corner), 98
# cells and 1.23 ns, against 87 cells and 1.61 ns for Yosys's default carry
# map.
techmap -map +/choices/han-carlson.v -map +/techmap.v
opt -fast

set constraints [file rootname $output].constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 10.0"
close $handle
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $slow_lib {*}$dont_use_args \
    -constr $constraints -D [expr {int($clock_period_ns * 1000)}]
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ---- Checks -------------------------------------------------------------------
select -assert-none t:*DFF* t:*dfrbpq*
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $output
write_json [file rootname $output].json
tee -q -o [file rootname $output].stat stat -liberty $slow_lib
