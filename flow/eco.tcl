# ============================================================================
# eco.tcl  ECO-1 on the routed database of stepping A0
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
set start $::env(ECO_START)
load_stage $start 1
set_dont_use $resizer_dont_use
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $build/eco_cone.tcl
source $build/eco_unit.tcl

# ---- Start state ------------------------------------------------------------
# Every start cell is recorded with its place, so that the disturbance can be
# counted at the end. Fill is left out of the count.
# Endpoints that miss setup in the start database, on placement estimates
estimate_parasitics -placement
report_checks -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/eco_start_setup.rpt
report_checks -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/eco_start_hold.rpt
proc failing_endpoints {report} {
    set pins {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins [string map {[ \\[ ] \\]} $pin]
        }
    }
    close $handle
    return $pins
}
set start_setup [failing_endpoints $reports/eco_start_setup.rpt]
set start_hold  [failing_endpoints $reports/eco_start_hold.rpt]

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ---- Nets of the patch ------------------------------------------------------
# The database keeps bus brackets of instance names escaped, as read from the
# netlist, while the patch lists them plain.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A source names a new net, an existing instance pin, a port or a constant.
set touched_nets {}
proc touch {net} {
    if {$net ne "NULL"} { lappend ::touched_nets [$net getName] }
}

proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        net {
            if {[info exists ::alias($name)]} { return $::alias($name) }
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        pin - new {
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "[string map {_reg {}} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set port [$::block findBTerm $name]
            if {$port eq "NULL"} { error "eco: no port $name" }
            return [$port getNet]
        }
        const {
            set cell [expr {$name ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]
            set pin  [expr {$name ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]
            incr ::tie_count
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] eco_tie_$::tie_count]
            set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
            [$tie findITerm $pin] connect $net
            return $net
        }
    }
    error "eco: unknown source $source"
}
set tie_count 0

proc connect_pin {inst_name pin source} {
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    set net [source_net $source]
    $iterm connect $net
    touch $net
}

proc create_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set name [db_name $name]
    if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    return [odb::dbInst_create $::block $cell $name]
}

# ---- New registers ----------------------------------------------------------
# Synthesis maps them to plain flops. The database takes the scan flop, whose
# scan pins are joined below.
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master
    lappend new_flops [create_cell $name $scan_cell]
}

# ---- Fan-in cones of the new registers --------------------------------------
# The cones start with inverters of existing register outputs, which the
# start database mostly has already. Such an inverter is not copied, and its
# output net is taken from the one that exists.
set cone_pins [dict create]
foreach pin $eco_pins {
    dict lappend cone_pins [lindex $pin 0] [lrange $pin 1 end]
}
set reused [dict create]
foreach cell $eco_cells {
    lassign $cell name master
    if {![string match sg13g2_inv_* $master]} continue
    set input  [lsearch -inline -index 0 [dict get $cone_pins $name] A]
    set output [lsearch -inline -index 0 [dict get $cone_pins $name] Y]
    if {[lindex $input 1] ne "pin"} continue
    set source [source_net [lrange $input 1 end]]
    foreach iterm [$source getITerms] {
        set other [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$other getMaster] getName]]} {
            dict set reused $name [[$other findITerm Y] getNet]
            set alias([lindex $output 2]) [[$other findITerm Y] getNet]
            break
        }
    }
}
puts "eco: [dict size $reused] of [llength $eco_cells] cone cells found in the start database"
foreach cell $eco_cells {
    if {![dict exists $reused [lindex $cell 0]]} { create_cell {*}$cell }
}
foreach pin [concat $eco_pins $eco_register_pins] {
    lassign $pin inst_name pin_name kind name bit
    if {[dict exists $reused $inst_name]} continue
    connect_pin $inst_name $pin_name [lrange $pin 2 end]
}

# Each register's hold multiplexer comes out of synthesis as three cells
# (an inverter of the value bit, a nand2 of the hold select and Q, and an
# o21ai that drives D). It is replaced here by one mux2, X = S ? A1 : A0,
# with S the hold select, A1 the register's Q and A0 a buffer of the value
# bit, which frees one cell of the allowance a bit. The equivalence check of
# the sign-off compares the result with the patched RTL. A cone of another form
# stops the stage.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc hold_form_error {flop why} {
    error "eco: hold multiplexer of [$flop getName] not in the expected form ($why)"
}
set hold_muxes 0
set hold_value_place [dict create]
set eco_hold_value_cell sg13g2_buf_2
foreach flop $new_flops {
    set d_net [[$flop findITerm D] getNet]
    set q_net [[$flop findITerm Q] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} { hold_form_error $flop "D or Q unconnected" }
    set o21ai [driver_of $d_net]
    if {$o21ai eq "NULL" || [[[$o21ai getInst] getMaster] getName] ne "sg13g2_o21ai_1"} { hold_form_error $flop "D not driven by an o21ai" }
    set o21ai [$o21ai getInst]
    set select_net [[$o21ai findITerm A2] getNet]
    set nand [driver_of [[$o21ai findITerm B1] getNet]]
    set inverter [driver_of [[$o21ai findITerm A1] getNet]]
    if {$nand eq "NULL" || [[[$nand getInst] getMaster] getName] ne "sg13g2_nand2_1"} { hold_form_error $flop "B1 not driven by a nand2" }
    if {$inverter eq "NULL" || ![string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]} { hold_form_error $flop "A1 not driven by an inverter" }
    set nand [$nand getInst]
    set inverter [$inverter getInst]
    set nand_inputs [lsort [list [[[$nand findITerm A] getNet] getName] [[[$nand findITerm B] getNet] getName]]]
    if {$nand_inputs ne [lsort [list [$select_net getName] [$q_net getName]]]} { hold_form_error $flop "nand2 inputs are not the select and Q" }
    if {[llength [$d_net getITerms]] != 2 || [llength [[[$nand findITerm Y] getNet] getITerms]] != 2} {
        hold_form_error $flop "o21ai or nand2 drives more than one load"
    }
    set value_net [[$inverter findITerm A] getNet]
    set inverter_net [[$inverter findITerm Y] getNet]
    set b1_net [[$o21ai findITerm B1] getNet]
    odb::dbInst_destroy $o21ai
    odb::dbInst_destroy $nand
    odb::dbNet_destroy $b1_net
    if {[string match eco__* [$inverter getName]] && [llength [$inverter_net getITerms]] == 1} {
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $inverter_net
    }
    incr hold_muxes
    # The value bit reaches the multiplexer through a buf_2 beside the
    # register that drives it. Taken from the register's own net, the wire
    # to the multiplexer put u_input.input_data[6]_reg's Q at 308.2 fF in
    # the sign-off of commit e207724's B0, over the limit of 300 fF.
    set value_driver [driver_of $value_net]
    if {$value_driver eq "NULL"} { hold_form_error $flop "value bit without a driver" }
    set value_buffer [create_cell eco_hold_value_$hold_muxes $eco_hold_value_cell]
    set value_copy [odb::dbNet_create $block eco_hold_value_net_$hold_muxes]
    [$value_buffer findITerm A] connect $value_net
    [$value_buffer findITerm X] connect $value_copy
    dict set hold_value_place [$value_buffer getName] [[$value_driver getInst] getLocation]
    set mux [create_cell eco_hold_mux_$hold_muxes sg13g2_mux2_1]
    [$mux findITerm S] connect $select_net
    [$mux findITerm A1] connect $q_net
    [$mux findITerm A0] connect $value_copy
    [$mux findITerm X] connect $d_net
    foreach net [list $select_net $q_net $value_net $value_copy $d_net] { touch $net }
}
puts "eco: $hold_muxes hold multiplexers mapped to one mux2 each, each value bit through a buffer"

# ---- Clock, reset and scan enable of the new registers ----------------------
# The flops join the two configuration leaves nearest the selector that have
# four free loads, in name order, four on each.
proc unit_centre {pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "eco: no cells match $pattern" }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [unit_centre u_selector.*] selector_x selector_y

set leaves {}
foreach inst [$block getInsts] {
    if {![string match u_config.clock_leaf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $cts_cluster_size - 4} continue
    lassign [$inst getLocation] x y
    lappend leaves [list [expr {abs($x - $selector_x) + abs($y - $selector_y)}] $inst $net]
}
set leaves [lsort -real -index 0 $leaves]
if {[llength $leaves] < 2} { error "eco: fewer than two configuration leaves with four free loads" }

set flop_names [lsort -dictionary [lmap flop $new_flops { $flop getName }]]
set per_leaf [expr {([llength $flop_names] + 1) / 2}]
set reference {}
foreach name $flop_names index [lsearch -all $flop_names *] {
    set leaf [lindex $leaves [expr {$index / $per_leaf}]]
    set flop [$block findInst $name]
    [$flop findITerm CLK] connect [lindex $leaf 2]
    touch [lindex $leaf 2]
    lappend reference [lindex $leaf 1]
    puts "eco: $name on [[lindex $leaf 1] getName]"
}
set handle [open $reports/eco_leaves.txt w]
puts $handle [lsort -unique [lmap leaf $reference { $leaf getName }]]
close $handle

# Reset and scan enable come from the configuration flop nearest each leaf
proc nearest_flop {pattern x y exclude} {
    set best {}
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst getName] in $exclude} continue
        if {[[$inst getMaster] getName] ne $::scan_cell} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan flop matches $pattern" }
    return $best
}

# Each pin takes the net of the nearest configuration flop whose net still
# has a free load under the fanout limit of 8.
proc net_with_room {pattern x y pin exclude} {
    set candidates {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst getName] in $exclude} continue
        if {[[$inst getMaster] getName] ne $::scan_cell} continue
        lassign [$inst getLocation] inst_x inst_y
        lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] [[$inst findITerm $pin] getNet]]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set net [lindex $candidate 1]
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
        if {$loads < $::cts_cluster_size} { return $net }
    }
    error "eco: no $pin net with a free load near ($x, $y)"
}
foreach name $flop_names leaf $reference {
    lassign [$leaf getLocation] x y
    set flop [$block findInst $name]
    foreach pin {RESET_B SCE} {
        if {[catch {net_with_room u_config.* $x $y $pin $flop_names} net]} {
            set net [net_with_room * $x $y $pin $flop_names]
        }
        [$flop findITerm $pin] connect $net
        touch $net
    }
}

# ---- Scan chain ---------------------------------------------------------------
# The new flops are one segment ahead of the configuration flop nearest the
# selector. Its old scan input net feeds the first new flop, and the last new
# flop feeds it.
set successor [nearest_flop u_config.* $selector_x $selector_y $flop_names]
set scan_in_net [[$successor findITerm SCD] getNet]
[$successor findITerm SCD] disconnect
set previous $scan_in_net
foreach name $flop_names {
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $previous
    touch $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[string map {_reg {}} $name]_Q"]
        [$flop findITerm Q] connect $previous
    }
}
[$successor findITerm SCD] connect $previous
touch $previous
puts "eco: scan segment of [llength $flop_names] flops ahead of [$successor getName]"

# The chain report of the start database gains the segment. The chain is
# found by walking back from the segment to its scan input port, over
# buffers, hold delay cells and flops.
proc chain_port {iterm} {
    while 1 {
        set net [$iterm getNet]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { error "eco: scan path ends at [$net getName]" }
        set iterm [$driver findITerm SCD]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { error "eco: scan path passes [[$driver getMaster] getName]" }
    }
}
set chain_port [chain_port [[$block findInst [lindex $flop_names 0]] findITerm SCD]]
if {![regexp {^scan_in\[(\d+)\]$} $chain_port -> chain]} { error "eco: scan segment reaches $chain_port" }
set handle [open [file join [file dirname $start] reports 4_scan_chains.rpt]]
set rows [split [string trim [read $handle]] \n]
close $handle
set lengths {}
set handle [open $reports/4_scan_chains.rpt w]
foreach row $rows {
    if {[regexp {^(\d+)(\s+)(\d+)(.*)$} $row -> number gap flops rest]} {
        if {$number == $chain} {
            set flops [expr {$flops + [llength $flop_names]}]
            set row "$number$gap$flops$rest"
        }
        lappend lengths $flops
    }
    puts $handle $row
}
close $handle
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::min {*}$lengths])}]
puts [format "eco: chain %d grows by %d flops, spread %.2f%%" $chain [llength $flop_names] [expr {100 * $spread}]]
if {$spread > 0.02} { error "eco: scan chains spread beyond 2%" }

# ---- Bias units ---------------------------------------------------------------
# One copy of the unit stands between each lane's palette error register and
# the selector. The register keeps its own adder and its scan successor on a
# new net at Q; the selector's loads stay on the old net, which the unit now
# drives.
proc is_sequential {master} {
    return [regexp {^sg13g2_(s?dfrbpq|dllrq|slgcp)} [$master getName]]
}

proc backward_cone {pins} {
    set cells [dict create]
    set pending $pins
    while {[llength $pending]} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_sequential $master] || [dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        }
    }
    return $cells
}

set select_pins {}
foreach inst [$block getInsts] {
    if {[string match u_lane*.u_packer.*select*_reg [$inst getName]]} { lappend select_pins [$inst findITerm D] }
}
if {![llength $select_pins]} { error "eco: no select registers in the packers" }
set selector_cells [backward_cone $select_pins]
set eco_endpoints [dict create]
foreach iterm $select_pins { dict set eco_endpoints [string map {: /} [$iterm getName]] 1 }
set error_pins {}
foreach inst [$block getInsts] {
    if {[string match u_lane*.u_palette.error*_reg [$inst getName]]} { lappend error_pins [$inst findITerm D] }
}
set adder_cells [backward_cone $error_pins]

# Synthesis shares an inverter of an error bit between the palette error's
# adder and the selector. The inverter is copied for the adder, which takes
# the unbiased error from the copy.
set split_count 0
proc split_shared {cell own} {
    set inputs [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set outputs [lmap iterm [$cell getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        error "eco: [$cell getName] ([[$cell getMaster] getName]) feeds both the selector and the palette error"
    }
    incr ::split_count
    set copy [odb::dbInst_create $::block [$cell getMaster] eco_split_$::split_count]
    set net [odb::dbNet_create $::block eco_split_net_$::split_count]
    [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $own
    [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $net
    set shared [[lindex $outputs 0] getNet]
    foreach iterm [$shared getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $::selector_cells [$load getName]]} {
            if {[dict exists $::adder_cells [$load getName]]} { error "eco: [$load getName] behind [$cell getName] feeds both sides" }
            continue
        }
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
    touch $shared
}

set bias_nets {}
foreach name $flop_names { lappend bias_nets [[[$block findInst $name] findITerm Q] getNet] }

foreach lane {0 1} {
    set prefix eco_lane${lane}_
    foreach cell $unit_cells {
        lassign $cell name master
        create_cell [string map [list eco_ $prefix] $name] $master
    }
    # Port nets of this copy
    set port_nets [dict create]
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set port_nets bias $bit [lindex $bias_nets $bit]
    }
    for {set bit 0} {$bit < 14} {incr bit} {
        set register [$block findInst [db_name "u_lane${lane}.u_palette.error\[$bit\]_reg"]]
        if {$register eq "NULL"} { error "eco: no palette error register $bit in lane $lane" }
        set output [[$register findITerm Q] getNet]
        set own [odb::dbNet_create $block "${prefix}error_$bit"]

        # Repeaters that A0's repair put on the way to the selector carry the
        # bit on, and the unit goes after the last of them, beside the
        # comparators, so that no new long wire is made.
        set net $output
        set repeater {}
        while 1 {
            set selector_loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $selector_cells [$load getName]] && ![dict exists $adder_cells [$load getName]]} {
                    lappend selector_loads $load
                }
            }
            if {[llength $selector_loads] != 1} break
            set only [lindex $selector_loads 0]
            if {![string match sg13g2_buf_* [[$only getMaster] getName]]} break
            set repeater $only
            set net [[$only findITerm X] getNet]
        }

        if {$repeater ne ""} {
            [$repeater findITerm X] disconnect
            [$repeater findITerm X] connect $own
            set output $net
        } else {
            # Loads that feed the selector stay behind the unit
            foreach iterm [$output getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $selector_cells [$load getName]] && [dict exists $adder_cells [$load getName]]} {
                    split_shared $load $own
                    continue
                }
                if {[dict exists $selector_cells [$load getName]]} continue
                # An antenna diode of A0 protects the selector's gates at the
                # far end of the old net and stays there. Moved to the
                # register's new net, two diodes in release 1.5's B0 hung
                # about 260 um of wire on lane 1's error[2] register.
                if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
                $iterm disconnect
                $iterm connect $own
            }
            [$register findITerm Q] disconnect
            [$register findITerm Q] connect $own
        }
        dict set port_nets error $bit $own
        dict set port_nets biased $bit $output
        lappend unit_loads($lane) $output
        touch $own
        touch $output
    }
    foreach pin $unit_pins {
        lassign $pin inst_name pin_name kind name bit
        set inst_name [string map [list eco_ $prefix] $inst_name]
        if {$kind eq "port"} {
            regexp {^(\w+)\[(\d+)\]$} $name -> port bit
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            $iterm connect [dict get $port_nets $port $bit]
            continue
        }
        connect_pin $inst_name $pin_name [string map [list eco_ $prefix] [lrange $pin 2 end]]
    }
    # Unit outputs drive the selector's old nets
    foreach output $unit_outputs {
        lassign $output port bit kind name pin
        set net [dict get $port_nets $port $bit]
        switch $kind {
            net {
                set driver_net [$block findNet [string map [list eco_ $prefix] $name]]
                # Merge: the driving cell's output moves onto the selector's net
                foreach iterm [$driver_net getITerms] {
                    $iterm disconnect
                    $iterm connect $net
                }
                odb::dbNet_destroy $driver_net
            }
            default { error "eco: unit output $port\[$bit\] is not driven by a cell" }
        }
    }
}

# ---- Placement ---------------------------------------------------------------
# Each bias unit starts as one cluster at the centre of the selector cells that
# it feeds, so that its carry chain stays short and only its inputs cross to
# the lane. The flops, their cones and the rest start between the two
# configuration leaves. Start cells are locked while the new ones are
# legalized.
proc pin_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![dict exists $::start_cells [[$iterm getInst] getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach lane {0 1} {
    set unit_place($lane) [pin_centre $unit_loads($lane)]
}
set leaf_centre [pin_centre [lmap leaf [lsort -unique $reference] { [$leaf findITerm A] getNet }]]

set new_cells [lmap inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} continue; set inst }]
# A copied inverter (eco_split_*) stands at the palette error register that
# drives it, beside the adder that it feeds. Release 1.4's B0 left the copies
# at the configuration leaves with the flops, about 300 um from lane 0's
# registers, on the registers' Q nets (123 fF and 0.91 ns from clock to Q on
# trial t27's worst path after the ECO stage).
foreach inst $new_cells {
    if {[regexp {^eco_lane(\d)_} [$inst getName] -> lane]} {
        $inst setLocation {*}$unit_place($lane)
    } elseif {[dict exists $hold_value_place [$inst getName]]} {
        $inst setLocation {*}[dict get $hold_value_place [$inst getName]]
    } elseif {[string match eco_split_* [$inst getName]]} {
        set input [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
        set register [driver_of [$input getNet]]
        if {$register eq "NULL"} { error "eco: [$inst getName] has no driver" }
        $inst setLocation {*}[[$register getInst] getLocation]
    } else {
        $inst setLocation {*}$leaf_centre
    }
    $inst setPlacementStatus PLACED
}

# The cones' cells then move to the centre of the cells that they connect
# to, a few times over, so that the index decode stands by the input
# register it reads and only its one output crosses to the corridor.
foreach pass {1 2 3 4 5} {
    foreach inst $new_cells {
        if {![string match eco__* [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
}
# A bias register's own hold multiplexer stands beside it. Its cells were
# pulled toward the input register with the decode in release 1.4's B0, which
# hung about 200 um of wire on the flop's Q: 84 fF and 0.60 ns from clock to
# Q on the worst path. The value bit now crosses from its buffer beside the
# input register.
set hold_cells 0
foreach name $flop_names {
    set flop [$block findInst $name]
    lassign [$flop getLocation] x y
    foreach pin {D Q} {
        foreach iterm [[[$flop findITerm $pin] getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match eco_hold_mux_* [$inst getName]]} continue
            $inst setLocation $x $y
            incr hold_cells
        }
    }
}
puts "eco: [expr {$hold_cells / 2}] hold multiplexers placed beside their flops"
if {$hold_cells != 2 * [llength $flop_names]} { error "eco: $hold_cells hold multiplexer pins beside [llength $flop_names] bias flops" }
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        set start_status([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement

# An inverter or buffer of A0 that a unit output now drives stood beside the
# palette error register, which drove it in A0; the unit stands among the
# selector cells. Where its place costs more than relocate_span um of wire
# (from the unit's gate to it and on to the centre of its loads, against
# from the gate to that centre), it moves beside the unit's gate. In
# release 1.5's B0, five of lane 0's such inverters stood 48 to 141 um from
# the unit, and lane 0's worst path ran 100 um from the unit back to one
# and 180 um on to the comparators.
set relocate_span 30.0
set relocated {}
foreach inst [$block getInsts] {
    if {![string match eco_lane* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$inst getLocation] dx dy
        foreach load_iterm [[$iterm getNet] getITerms] {
            if {[$load_iterm isOutputSignal]} continue
            set load [$load_iterm getInst]
            if {![dict exists $start_cells [$load getName]] || $load in $relocated} continue
            if {![regexp {^sg13g2_(inv|buf)_} [[$load getMaster] getName]]} continue
            set out [lindex [lmap o [$load getITerms] { if {![$o isOutputSignal]} continue; set o }] 0]
            if {$out eq "" || [$out getNet] eq "NULL"} continue
            set xs {}
            set ys {}
            foreach other [[$out getNet] getITerms] {
                if {[$other isOutputSignal]} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} continue
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            lassign [$load getLocation] lx ly
            set now [expr {abs($lx - $dx) + abs($ly - $dy) + abs($lx - $cx) + abs($ly - $cy)}]
            set beside [expr {abs($dx - $cx) + abs($dy - $cy)}]
            if {$now - $beside < $relocate_span * $dbu} continue
            puts [format "eco: %s (%s) moves beside %s, %.1f um of wire less" [$load getName] \
                [[$load getMaster] getName] [$inst getName] [expr {($now - $beside) / double($dbu)}]]
            $load setPlacementStatus PLACED
            $load setLocation $dx $dy
            lappend relocated $load
        }
    }
}
if {[llength $relocated]} {
    detailed_placement
    foreach load $relocated { $load setPlacementStatus LOCKED }
}
puts "eco: [llength $relocated] cells of A0 moved beside the units"
# The legalizer scatters each unit's cells, which all start at one place,
# over the free sites around it. The detailed placement optimizer then
# shortens the new cells' wires; the start cells stay locked and do not
# move. In trial t36 this took the ECO stage from -0.286 ns to -0.054 ns.
improve_placement
set moved_start 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [$inst getLocation]
        && $inst ni $relocated} {
        incr moved_start
    }
}
if {$moved_start} { error "eco: improve_placement moved $moved_start start cells" }

# ---- Repair -------------------------------------------------------------------
# Timing is repaired on estimated wires. Start cells stay locked and
# untouchable, since a resized start cell could not be legalized around its
# locked neighbours, so repair sizes new cells and adds buffers only.
set touchable {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]
        && [[$inst getMaster] getName] ne $antenna_cell} {
        $inst setDoNotTouch 1
        lappend touchable $inst
    }
}
# A whole-design repair_design stops on a start cell's pin (RSZ-3006), so only
# timing is repaired. Endpoints that already missed setup in the start
# database are set aside while it runs, so that the repair works on the paths
# that the ECO changed and not on A0's own.
estimate_parasitics -placement
report_timing_summary eco_before_repair

# Each PALETTE_BIAS bit gets one repeater beside its flop, which drives the
# units of both lanes. In release 1.3's B0 (one repeater in front of each
# unit), the flop drove both long wires itself: 126 fF and 0.69 ns from clock
# to Q on the worst path, with 0.28 ns more in the repeater, and the closing
# trial t24 took two of those repeaters out as delay-only. One repeater a bit
# also leaves eight cells of the allowance to the closing stage.
# The repeater takes every load of the flop, its own hold multiplexer and
# its scan successor too, so that Q drives only the repeater beside it: in
# release 1.5's B0 the multiplexer and the successor hung up to 90 um of
# wire on Q (37.6 fF and 0.49 ns from clock to Q on the worst path).
foreach net $bias_nets {
    set loads {}
    set held {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getInst] isDoNotTouch]} { lappend held [$iterm getInst] }
    }
    set flop [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    lassign [$flop getLocation] x y
    foreach load $held { $load setDoNotTouch 0 }
    insert_buffer -buffer_cell $eco_bias_repeater_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -load_pins $loads -buffer_name eco_bias -net_name eco_bias
    # The scan successor is a start cell, held untouchable for the repair;
    # only its input pin moves to the repeater's net.
    foreach load $held { $load setDoNotTouch 1 }
}
# A new cell that drives more than eight loads has them split among
# repeaters of at most eight, by position.
foreach inst [lmap inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} continue; set inst }] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set sinks {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend sinks [list $x $y [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        }
        if {[llength $sinks] <= $cts_cluster_size} continue
        foreach group [split_sinks $sinks $cts_cluster_size [expr {round(5000 * $dbu)}]] {
            lassign [group_centre $group] x y
            insert_buffer -buffer_cell $eco_bias_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -load_pins [lmap sink $group { lindex $sink 2 }] -buffer_name eco_fanout -net_name eco_fanout
        }
    }
}

# Sizing alone cannot drive a long wire within the slew limit: in the second
# B0 build a drive-1 nor4 of the index decode, placed by the input register,
# drove 700 um to the corridor at 2.81 ns (limit 2.507 ns). A new cell whose
# output slew on estimated wires passes the flow's slew limit gets a repeater
# at its own place, which then drives the wire.
estimate_parasitics -placement
set long_nets 0
foreach inst [lmap inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} continue; set inst }] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew <= $flow_max_slew} continue
        lassign [$inst getLocation] x0 y0
        set loads {}
        set held {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {[[$load getInst] isDoNotTouch]} { lappend held [$load getInst] }
        }
        if {![llength $loads]} continue
        incr long_nets
        puts [format "eco: %s drives at %.3f ns slew, repeater added" [$inst getName] $slew]
        # A start cell among the loads is held untouchable for the repair;
        # the repeater only reconnects its input pin, so the hold is lifted
        # around the insertion.
        foreach load $held { $load setDoNotTouch 0 }
        insert_buffer -buffer_cell $eco_bias_cell -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
            -load_pins $loads -buffer_name eco_long -net_name eco_long
        foreach load $held { $load setDoNotTouch 1 }
    }
}
puts "eco: $long_nets nets of new cells over $flow_max_slew ns slew given a repeater"

set setup_margin_eco [expr {max($setup_margin, 0.0)}]
foreach check {setup hold} {
    set kept($check) {}
    foreach pin [set start_$check] {
        if {![dict exists $eco_endpoints $pin]} { lappend kept($check) [get_pins $pin] }
    }
    if {[llength $kept($check)]} { set_false_path -$check -to $kept($check) }
    puts "eco: [llength $kept($check)] $check endpoints of the start database set aside for the repair"
}
# Only sizing is used. In trials on run r15b buffering added 67 buffers and
# took the ECO over its allowance of 300 cells, and the other moves stopped
# on the locked start cells (ODB-0370).
if {[catch {repair_timing -setup -setup_margin $setup_margin_eco -sequence sizeup} message]} { puts "eco: setup repair stopped: $message" }
# The ECO changes no path from an input port, and hold repair at a port's
# driver fails (RSZ-3009), so those paths are left out for the rest of the
# session, its reports included.
set_false_path -hold -from [all_inputs]
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} { puts "eco: hold repair stopped: $message" }
foreach check {setup hold} {
    if {[llength $kept($check)]} { reset_path -$check -to $kept($check) }
}
detailed_placement
foreach inst $touchable { $inst setDoNotTouch 0 }
# Start cells get their own status back (the SRAMs are FIRM)
foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])]} { $inst setPlacementStatus $start_status([$inst getName]) }
}
check_placement

# ---- Routing -------------------------------------------------------------------
# Every net with a changed or moved pin loses its wires and is routed again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [$inst getLocation]
        && [lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted [destroy_net_wires $touched_nets]
global_route -end_incremental
global_connect
set route_args [list -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/eco_route_drc.rpt]
detailed_route {*}$route_args

set rounds [repair_antenna_rounds $route_args]

# ---- Disturbance ---------------------------------------------------------------
# Antenna diodes are counted apart and left out of the allowance, as the
# sign-off's cells_added and the closing stage leave them out.
set added 0
set diodes 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        } else {
            incr added
        }
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {$location ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added - $diodes)}]
set handle [open $reports/eco.rpt w]
puts $handle [format "%-24s %8d" "cells added" $added]
puts $handle [format "%-24s %8d" "antenna diodes added" $diodes]
puts $handle [format "%-24s %8d" "cells moved" $moved]
puts $handle [format "%-24s %8d" "cells resized" $resized]
puts $handle [format "%-24s %8d" "cells removed" $removed]
puts $handle [format "%-24s %8d" "nets rerouted" $rerouted]
puts $handle [format "%-24s %8d" "antenna rounds" $rounds]
close $handle
puts [exec cat $reports/eco.rpt]
if {$added + $moved > $eco_cell_limit} { error "eco: $added added and $moved moved cells, over $eco_cell_limit" }
if {![design_is_routed]} { error "eco: design has unrouted nets" }

# ---- Reports -------------------------------------------------------------------
# The database is saved before extraction, which drops the router's patches
# (the min-area fills of the B0 run's first sign-off).
save_stage 5_2_route
extract_to_spef 5_2_route
report_timing_summary eco
report_hold_summary eco
