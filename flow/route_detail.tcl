# ============================================================================
# route_detail.tcl  Detailed routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
load_stage $build/5_1_grt.odb 1

# ---- Detailed route ---------------------------------------------------------
# The routing layers come from set_routing_layers in load_stage.
set route_args [list -droute_end_iter $route_iterations -verbose 1 \
    -output_drc $reports/5_2_route_drc.rpt]
detailed_route {*}$route_args

# ---- Repair on extracted wires ----------------------------------------------
# Routed wires came out longer than the global-route estimate on some nets,
# so run r12 signed off with 275 setup misses (-1.91 ns). They are repaired
# here, in the router's own session: a routed database read back into a new
# session stops the router on the jogs to off-grid SRAM and port pins
# (DRT-1010). The router then moves the repaired nets again, so in run r14 a
# single round left -2.06 ns. Rounds of repair, incremental routing and a new
# extraction go on until the extracted wires meet every check or the round
# limit is reached. The later rounds size and swap cells only: in release
# 1.1 and trial t18 the third round, rebuffering again, ended worse than the
# second (-0.125 against -0.141 ns, -0.170 against -0.113 ns), and chains of
# drive-2 buffers that the rounds strung on short nets lay on the worst paths
# (rebuffer9464 to rebuffer9467 add 0.41 ns into u_staging.credits[0] in
# release 1.1). Removing such buffers in a round (remove_buffers) stopped the
# next repair_design with GRT-0703 in trial t18, so they are not removed.
set_dont_use $resizer_dont_use
set round 0
while {1} {
    extract_to_spef 5_2_route
    report_timing_summary 5_2_route_round$round
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_round$round.electrical.rpt
    set handle [open $reports/5_2_route_round$round.electrical.rpt]
    set electrical [regexp -all {VIOLATED} [read $handle]]
    close $handle
    puts [format "route repair round %d: setup %.3f ns, hold %.3f ns, %d electrical misses" $round $setup $hold $electrical]
    if {($setup >= 0 && $hold >= 0 && $electrical == 0) || $round == $route_repair_rounds} break
    incr round
    save_stage 5_2_route_round$round
    global_route -start_incremental
    # The resizer can stop on a net whose global route it cannot rebuild
    # (RSZ-0074, seen in round 2 of run r15b). What it repaired until then is
    # kept and routed, and the rounds end there.
    set stopped [catch {
        repair_design
        set sequence {}
        # The buffer-removal move stopped OpenROAD with a segmentation fault
        # (rsz::Resizer::stitchTrees, under UnbufferMove::doMove) in round 3
        # of the first routing with the SRAM diodes; the same round with the
        # diodes deleted crashed alike, and with sizing and pin swaps alone it
        # ran to the end (runs/r29_release19.rst).
        if {$round >= $route_sizing_round} { set sequence [list -sequence sizeup,swap] }
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$sequence
        repair_timing -hold -hold_margin $hold_margin
    } message]
    if {$stopped} { puts "route repair round $round stopped: $message" }
    detailed_placement
    check_placement
    global_route -end_incremental
    global_connect
    detailed_route {*}$route_args
    if {$stopped} {
        extract_to_spef 5_2_route
        report_timing_summary 5_2_route_round[incr round]
        break
    }
}

# ---- Antennas ---------------------------------------------------------------
set rounds [repair_antenna_rounds $route_args]
check_antennas -report_file $reports/5_2_route_antennas.rpt

# ---- Checks -----------------------------------------------------------------
# The router's report lists one marker per violation. Any marker, unrouted
# net or antenna violation stops the flow here.
set markers [route_markers $reports/5_2_route_drc.rpt]
set antennas [check_antennas]
set handle [open $reports/5_2_route.rpt w]
puts $handle [format "%-24s %8d" "router violations" $markers]
puts $handle [format "%-24s %8d" "antenna violations" $antennas]
puts $handle [format "%-24s %8d" "antenna repair rounds" $rounds]
close $handle
if {$markers > 0} { error "detailed route left $markers violations" }
if {$antennas > 0} { error "$antennas nets break the antenna rules" }
if {![design_is_routed]} { error "design has unrouted nets" }

# The closing stage (route_close.tcl) times the saved database on this
# extraction, which comes after the antenna rounds' last routing. The
# database is saved first, since extraction drops the router's patches.
save_stage 5_2_route
extract_to_spef 5_2_route
report_timing_summary 5_2_route
report_hold_summary 5_2_route
