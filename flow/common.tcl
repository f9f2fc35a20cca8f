# ============================================================================
# common.tcl  Shared setup for the OpenROAD stages
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(SETTINGS)

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
}

# Port budgets count from the built tree's mean arrival, so every stage after
# the tree reads the SDC with clock_tree_built set.
# The flow frees scan_en and scan_in, which the mission SDC holds low, so that
# the shift paths into the scan pins get hold repair and the scan_in ports get
# buffers. Their setup paths are left out here because neither exists in
# mission mode, and the shift mode times them against a 20 ns period, which
# sign-off checks.
proc read_constraints {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    set scan_ports [get_ports -quiet {scan_en scan_in[*]}]
    if {[llength $scan_ports]} {
        unset_case_analysis $scan_ports
        set_input_delay {*}[at_mean_arrival clk] 0.0 $scan_ports
        set_false_path -setup -from $scan_ports
    }
    # A drive-1 gate on an 800 um wire reached 2.5 ns of slew and 2 ns of
    # delay after routing in run r15b, inside the Liberty limit, so no repair
    # touched it until the extracted wires showed the miss, and then
    # rebuffering on routed nets failed (RSZ-0075). The flow holds slews to a
    # tighter limit so that such wires are buffered before routing.
    set_max_transition $::flow_max_slew [current_design]
    # The SDC takes the clear arcs off every register but the stream port
    # registers, and a register that repair resizes gets them back within the
    # stage. The reset's fall through such a register reaches only captures
    # that the SDC drops and scan_out, which only shift mode reads.
    set_false_path -fall_from [get_ports rst_n] -to [get_ports {scan_out[*]}]
}

# ---- Sink groups -------------------------------------------------------------
# Sinks are {x y item} triples. They are halved along the longer side of
# their box until each group holds at most size sinks within span database
# units of half-perimeter.
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {([llength $sinks] + $size - 1) / $size}]
    set first [expr {($groups / 2) * $size}]
    if {$groups == 1} { set first [expr {[llength $sinks] / 2}] }
    return [concat [split_sinks [lrange $sinks 0 [expr {$first - 1}]] $size $span] \
                   [split_sinks [lrange $sinks $first end] $size $span]]
}

proc group_centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    return [list $x $y]
}

# ---- Scan enable tree --------------------------------------------------------
# scan_en reaches every scan flop and clock gate. Its buffers are removed and
# the tree is built again by position: a buffer for each group of at most
# eight pins within a small span, then levels of buffers over those groups up
# to a buffer beside the port. It is rebuilt after the leaf gate clones exist,
# because each clone adds an SCE load to the net of its original.
proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port  [$block findBTerm scan_en]
    if {$port eq "NULL"} { error "no port scan_en" }
    set root  [$port getNet]

    # Old buffers and the pins that they reach
    set buffers {}
    set pins {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master ne $::antenna_cell} {
                lappend pins $iterm
            }
        }
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }

    # New levels, each one over the buffers of the level below
    set sinks {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y [string map {: /} [$iterm getName]]]
    }
    set level 0
    set count 0
    while {[llength $sinks] > $::scan_enable_fanout} {
        set span [expr {round([lindex $::scan_enable_spans [expr {min($level, [llength $::scan_enable_spans] - 1)}]] * $dbu)}]
        set next {}
        foreach group [split_sinks $sinks $::scan_enable_fanout $span] {
            lassign [group_centre $group] x y
            incr count
            set name scan_enable_$count
            set cell [lindex $::scan_enable_cells [expr {min($level, [llength $::scan_enable_cells] - 1)}]]
            insert_buffer -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -load_pins [lmap sink $group { get_pins [lindex $sink 2] }] -buffer_name $name -net_name $name
            set load [get_pins [lindex [lindex $group 0] 2]]
            set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
            lappend next [list $x $y [get_full_name [get_cells -of_objects $driver]]/A]
        }
        set sinks $next
        incr level
    }
    lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
    insert_buffer -buffer_cell $::scan_enable_root_cell -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 20.0}]] \
        -load_pins [lmap sink $sinks { get_pins [lindex $sink 2] }] -buffer_name scan_enable_port -net_name scan_enable_port
    puts "scan enable tree: [llength $pins] pins, $count buffers in $level levels"
}

# Signals and clock stay on Metal2 to Metal5. TopMetal1 carries the supply
# straps, and TopMetal2 belongs to the chip grid.
proc set_layers {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {db {tree_built 0}} {
    read_views
    read_db $db
    read_constraints $tree_built
    set_layers
}

# The extraction reaches the timer only through a SPEF. Each corner reads its
# own copy, whose capacitance unit carries the corner's wire scale: the slow
# corner has maximum and the fast corner minimum wire capacitance.
array set wire_cap_scale {slow 1.12 fast 0.88}

proc extract_to_spef {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $::build/$name.spef
    set handle [open $::build/$name.spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "$name.spef: no C_UNIT line of 1 PF" }
    foreach corner {slow fast} {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::wire_cap_scale($corner) PF"]
        set handle [open $::build/${name}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc report_timing_summary {name} {
    set handle $::reports/$name
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $handle.setup.rpt
    report_tns -digits 3 > $handle.tns.rpt
    report_wns -digits 3 >> $handle.tns.rpt
    report_worst_slack -max -digits 3 >> $handle.tns.rpt
    report_design_area > $handle.area.rpt
}

# ---- Clock tree reports -----------------------------------------------------
# Insertion and skew are taken over register and SRAM clock pins at their
# late arrival. Clock gates are held by their gating checks instead.
proc report_clock_tree {name} {
    set handle [open $::reports/$name.clock.rpt w]
    set arrivals {}
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set times [lmap item $arrivals { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%-28s %8d" "clock pins" [llength $arrivals]]
    puts $handle [format "%-28s %8.3f ns  %s" "earliest arrival" {*}[lindex $arrivals 0]]
    puts $handle [format "%-28s %8.3f ns  %s" "latest arrival" {*}[lindex $arrivals end]]
    puts $handle [format "%-28s %8.3f ns" "mean arrival" $mean]
    puts $handle [format "%-28s %8.3f ns" "insertion delay" [lindex $times end]]
    puts $handle [format "%-28s %8.3f ns" "skew" [expr {[lindex $times end] - [lindex $times 0]}]]

    # Sinks per leaf net, and the leaves of the configuration gate
    set largest 0
    set config_leaves {}
    dict for {net pins} $leaves {
        set sinks [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        set largest [expr {max($largest, $sinks)}]
        if {[llength [lsearch -all -inline $pins u_config.*]]} { lappend config_leaves [list $net $sinks] }
    }
    puts $handle [format "%-28s %8d" "leaf nets" [dict size $leaves]]
    puts $handle [format "%-28s %8d" "largest leaf (sinks)" $largest]
    puts $handle "\nConfiguration gate leaves"
    foreach leaf [lsort -index 0 $config_leaves] { puts $handle [format "  %-40s %4d sinks" {*}$leaf] }

    # SRAM clock pins against their capture flops
    puts $handle "\nSRAM clock pins"
    puts $handle [format "  %-36s %8s %8s %8s" instance sram capture offset]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set capture {}
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set clock [get_pins -of_objects [get_cells -of_objects $load] -filter "is_register_clock"]
                if {[llength $clock]} { lappend capture [get_property $clock arrival_max_rise] }
            }
        }
        set sram [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        set flops [expr {[llength $capture] ? [tcl::mathop::+ {*}$capture] / [llength $capture] : 0.0}]
        puts $handle [format "  %-36s %8.3f %8.3f %8.3f" [$inst getName] $sram $flops [expr {$sram - $flops}]]
    }
    close $handle

    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 3 > $::reports/$name.latency_$corner.rpt
        report_clock_skew -setup -scenes $corner -digits 3 > $::reports/$name.skew_$corner.rpt
    }
}

proc report_hold_summary {name} {
    set handle $::reports/$name
    set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $handle.hold_$corner.rpt
        report_checks -path_delay min -corner $corner -to $sram_inputs -group_path_count 5 -digits 3 \
            > $handle.sram_hold_$corner.rpt
    }
    report_worst_slack -min -digits 3 >> $handle.tns.rpt
}

# ---- Routing helpers ---------------------------------------------------------
# The wires of the named nets are destroyed, so that incremental routing
# routes them again; supply nets keep theirs. Returns the count.
proc destroy_net_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Antenna repair reroutes the touched nets, so at most three rounds are run.
# Returns the number of rounds.
proc repair_antenna_rounds {route_args} {
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas $::antenna_cell -iterations 1
        detailed_route {*}$route_args
        incr rounds
    }
    return $rounds
}

# The router's report lists one marker per violation.
proc route_markers {report} {
    set markers 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $handle
    return $markers
}

