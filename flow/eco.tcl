source [file join [file dirname [info script]] common.tcl]

# The timer holds the constraints of one mode per session, so the stage runs in three sessions:
# func repairs the functional mode, shift repairs shift-mode hold around the nets that func found
# late, and check times the functional mode again on the result and writes the checkpoint.
set pass $::env(ECO_PASS)
set sources {func 5_route shift 5_2_eco_func check 5_2_eco_shift}
set modes {func func shift shift check func}
if {![dict exists $sources $pass]} {
    error "ECO_PASS must be one of [dict keys $sources], not $pass"
}
set mode [string range [file extension [file rootname $::env(SDC)]] 1 end]
if {$mode ne [dict get $modes $pass]} {
    error "the $pass pass needs the [dict get $modes $pass] constraints, not $::env(SDC)"
}
resume [dict get $sources $pass] 1
set_dont_use $dont_use_cells
if {$mode eq "shift"} {
    shift_port_latencies
}
set block [ord::get_db_block]

# MARGINS
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0.02
}
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 0.02
}
if {![info exists eco_shift_hold_margin]} {
    set eco_shift_hold_margin $hold_margin
}
if {![info exists eco_func_guard]} {
    set eco_func_guard 0.5
}
if {![info exists eco_design_margin]} {
    set eco_design_margin 15
}
set margins [dict create setup $eco_setup_margin hold [expr {$mode eq "shift" ? $eco_shift_hold_margin : $eco_hold_margin}]]

set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
set guard_file $out/5_2_eco_guarded.txt

proc worst_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            dict set slacks $check $corner [expr {[sta::worst_slack_scene [sta::find_corner $corner] $min_max] * 1e9}]
        }
    }
    return $slacks
}

# Cells by master and place, and nets by their pins and wire length, to find what a repair touched.
proc layout_snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        set wire [$net getWire]
        dict set nets [$net getName] [list [lsort $pins] [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]]
    }
    return [list $cells $nets]
}

# PARASITICS
# On long wires the layout tool's extraction reads a third of the resistance that OpenROAD's
# extraction with the same rules reads, which is the one that sign-off times (r12: 1,799 against
# 5,626 ohm on a 3 mm net, and sign-off 0.5 to 1.2 ns later on such paths than the flow). A level
# that sets eco_openroad_parasitics has its functional pass time and repair on OpenROAD's
# extraction of the layout as it stands, scaled to the slow and fast RC corners as sign-off scales
# them, before the first round and after each round's routing.
proc openroad_parasitics {name} {
    global out
    set def $out/$name.def
    set prefix $out/${name}_openroad
    write_def $def
    exec env PARASITICS_DEF=$def SPEF_PREFIX=$prefix {*}$::env(PARASITICS_CMD) >& $out/${name}_openroad.log
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    puts "timed on OpenROAD's extraction of $def"
}
proc timing_parasitics {name} {
    global pass extraction_rules
    if {$pass eq "func" && [info exists ::eco_openroad_parasitics] && $::eco_openroad_parasitics} {
        openroad_parasitics $name
    } else {
        extract_parasitics -for_timing -ext_model_file $extraction_rules
    }
}
timing_parasitics 5_2_eco_func_start

set drc_reports [list $out/5_2_eco_func_drc.rpt $out/5_2_eco_shift_drc.rpt]
if {$pass eq "func"} {
    file delete {*}$drc_reports $guard_file
}

# HELD NETS
# Shift-mode hold buffers must not slow the functional mode, so nets that the functional pass
# found within the guard of its setup slack stay as they are.
set held_nets {}
if {$pass eq "shift"} {
    set channel [open $guard_file]
    foreach name [read $channel] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "guarded net $name is not in the design"
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    close $channel
    puts "[llength $held_nets] nets held for functional setup"
}

# REPAIR
# A check is repaired when its worst slack at either corner is under its margin.
set before [worst_slacks]
set repairs {}
lassign [layout_snapshot] cells_before nets_before

# DESIGN RULES
# Sign-off extracts about a tenth more capacitance at the slow corner than the flow does, so a
# load that the routing repair left just under its limit can break it there. The functional pass
# repairs slew and capacitance with a margin kept in hand, and goes on to the routing below only
# if that changed a cell.
if {$pass eq "func"} {
    repair_design -cap_margin $eco_design_margin -slew_margin $eco_design_margin
    if {[lindex [layout_snapshot] 0] ne $cells_before} {
        lappend repairs design
    }
}
if {$pass ne "check"} {
    dict for {check corners} $before {
        set worst [tcl::mathfunc::min {*}[dict values $corners]]
        puts [format "%s %s: worst slack %.3f ns against a margin of %.3f ns" $mode $check $worst [dict get $margins $check]]
        if {$worst < [dict get $margins $check]} {
            lappend repairs $check
        }
    }
    if {![llength $repairs]} {
        puts "$mode mode: nothing to repair, the layout is left as it is"
    }
}
set record [dict create added 0 resized 0 removed 0 moved 0 rerouted 0 changed 0 before $before after $before]

# ROUNDS
# The legalizer places a cell that the repair adds where the rows have room, which can be far from
# where the repair put it when the rows there are full (a pair channel), and the path through it
# is then late on its routed wires. The functional pass then takes up to two more rounds, which
# repair setup on the routed wires to the level's margin for such rounds and route what they
# changed.
if {![info exists eco_reroute_setup_margin]} {
    set eco_reroute_setup_margin $eco_setup_margin
}
set first_cells $cells_before
set first_nets $nets_before
set round 0
while {[llength $repairs]} {
    incr round
    remove_fillers

    # INCREMENTAL GLOBAL ROUTE
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_routing_adjustments
    global_route -start_incremental

    # DESIGN RULES ON THE ROUTED WIRES
    # A later round repairs slew and capacitance again where the round before left a pin over its
    # limit on the routed wires.
    if {$round > 1 && "design" in $repairs} {
        repair_design -cap_margin $eco_design_margin -slew_margin $eco_design_margin
    }

    # TIMING REPAIR
    # A tool may be told to repair only the ends that miss their margin.
    set repair_options {setup {} hold {}}
    hook eco
    foreach check [lsearch -all -inline -not -exact $repairs design] {
        repair_timing -$check -${check}_margin [dict get $margins $check] -skip_pin_swap -skip_gate_cloning \
            {*}[dict get $repair_options $check]
    }

    # LEGALIZATION
    # Only new, resized and moved cells may move, so cells that the repair left alone are locked.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # TOUCHED NETS
    # A net loses its wires where a pin was added, removed or moved, so that the routers draw it anew.
    lassign [layout_snapshot] cells_after nets_after
    set touched_cells {}
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            dict incr record added
            lappend touched_cells $name
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
            dict incr record resized
            lappend touched_cells $name
        } elseif {[dict get $cells_before $name] ne $cell} {
            dict incr record moved
            lappend touched_cells $name
        }
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            dict incr record removed
        }
    }
    set touched_nets {}
    foreach name $touched_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
    dict for {name net} $nets_after {
        if {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [lindex $net 0]} {
            dict set touched_nets $name 1
        }
    }
    foreach name [dict keys $touched_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[dict size $touched_nets] nets to route again"
    global_route -end_incremental

    # DETAILED ROUTING
    set drc_report $out/5_2_eco_${pass}_drc.rpt
    detailed_route -output_drc $drc_report {*}$route_options
    # Diodes go in before the fill, which would leave them no room.
    if {[check_antennas]} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        detailed_route -output_drc $drc_report {*}$route_options
        check_antennas
    }
    route_last_violations $drc_report

    # FILL
    filler_placement $fill_cells
    global_connect
    check_placement

    lassign [layout_snapshot] cells_after nets_after
    dict for {name net} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $net} {
            dict incr record rerouted
        }
    }
    timing_parasitics 5_2_eco_func_round$round
    dict set record after [worst_slacks]
    dict set record changed 1
    puts [format "%s mode, round %d: %d cells added, %d resized, %d removed, %d moved, %d nets rerouted" \
        $mode $round {*}[lmap item {added resized removed moved rerouted} { dict get $record $item }]]

    set repairs {}
    set late [tcl::mathfunc::min {*}[dict values [dict get $record after setup]]]
    if {$pass eq "func" && $round < 3 && $late < $eco_setup_margin} {
        dict set margins setup $eco_reroute_setup_margin
        puts [format "%s setup: worst slack %.3f ns on the routed wires: round %d repairs it to %.3f ns" \
            $mode $late [expr {$round + 1}] $eco_reroute_setup_margin]
        set repairs setup
    }
    # The legalizer can also move a buffer that the design repair added far from the pin that it
    # serves, and the routed wire to that pin then breaks its slew limit (r14: a bank address pin
    # of the top at 0.83 ns against 0.60 ns, behind a buffer 1 mm away).
    if {$pass eq "func" && $round < 3} {
        set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        if {$over > 0} {
            puts "$mode design rules: $over pins over their slew or capacitance limit on the routed wires: round [expr {$round + 1}] repairs them"
            report_check_types -max_slew -max_capacitance -violators
            lappend repairs design
        }
    }
    if {[llength $repairs]} {
        lassign [layout_snapshot] cells_before nets_before
        foreach item {added resized removed moved rerouted} {
            dict set record $item 0
        }
    }
}

# The record counts what all rounds changed against the routed database.
if {$round > 1} {
    lassign [layout_snapshot] cells_after nets_after
    foreach item {added resized removed moved rerouted} {
        dict set record $item 0
    }
    dict for {name cell} $cells_after {
        if {![dict exists $first_cells $name]} {
            dict incr record added
        } elseif {[lindex [dict get $first_cells $name] 0] ne [lindex $cell 0]} {
            dict incr record resized
        } elseif {[dict get $first_cells $name] ne $cell} {
            dict incr record moved
        }
    }
    dict for {name cell} $first_cells {
        if {![dict exists $cells_after $name]} {
            dict incr record removed
        }
    }
    dict for {name net} $nets_after {
        if {![dict exists $first_nets $name] || [dict get $first_nets $name] ne $net} {
            dict incr record rerouted
        }
    }
    puts [format "%s mode, %d rounds: %d cells added, %d resized, %d removed, %d moved, %d nets rerouted" \
        $mode $round {*}[lmap item {added resized removed moved rerouted} { dict get $record $item }]]
}

foreach net $held_nets {
    $net setDoNotTouch 0
}

# CHECKS
# A router violation, an unrouted net or negative slack stops the stage, unless signoff/pending
# lists it. The last session counts the router's violations of both repair passes.
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
set checks {}
if {$pass eq "check" || [dict get $record changed]} {
    set violations [router_violations {*}[expr {$pass eq "check" ? [glob -nocomplain {*}$drc_reports] : [list $drc_report]}]]
    set unrouted [unrouted_nets]
    lappend checks \
        $level:routing:drc [expr {$violations > 0}] "$violations router violations" \
        $level:routing:unrouted [expr {[llength $unrouted] > 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
}
# A functional pass on sign-off's extraction also holds slew and capacitance to their limits, since
# a pin that the rounds could not mend fails sign-off's electrical check (r16: 3.03 ns at a lane-0
# port buffer, with no row along its wire for a repeater).
if {$pass eq "func" && [info exists eco_openroad_parasitics] && $eco_openroad_parasitics} {
    set slew_over [sta::max_slew_violation_count]
    set load_over [sta::max_capacitance_violation_count]
    if {$slew_over + $load_over > 0} {
        report_check_types -max_slew -max_capacitance -violators
    }
    lappend checks $level:electrical:design_rules/$mode [expr {$slew_over + $load_over > 0}] \
        "$slew_over pins over their slew limit and $load_over over their capacitance limit"
}
dict for {check corners} [dict get $record after] {
    dict for {corner slack} $corners {
        lappend checks $level:slack:$check/$mode/$corner_suffix($corner) [expr {$slack < 0}] \
            [format "%s slack %.3f ns at %s" $check $slack $corner]
    }
}
set failures [judge $checks]

# SUMMARY
# The last session reports both repair passes, with the functional slack as it now stands.
if {$pass eq "check"} {
    set records {}
    foreach name {func shift} {
        set channel [open $out/5_2_eco_$name.txt]
        dict set records $name [read $channel]
        close $channel
    }
    dict set records func after [dict get $record after]
    set lines [list "ECO of $level" "" [format "%-6s %7s %8s %8s %6s %9s" pass added resized removed moved rerouted]]
    set changed 0
    dict for {name result} $records {
        lappend lines [format "%-6s %7d %8d %8d %6d %9d" $name \
            {*}[lmap item {added resized removed moved rerouted} { dict get $result $item }]]
        set changed [expr {$changed || [dict get $result changed]}]
    }
    lappend lines "" [format "%-6s %-5s %-6s %9s %9s" mode check corner before after]
    dict for {name result} $records {
        foreach check {setup hold} {
            foreach corner {slow fast} {
                lappend lines [format "%-6s %-5s %-6s %9.3f %9.3f" $name $check $corner \
                    [dict get $result before $check $corner] [dict get $result after $check $corner]]
            }
        }
    }
    lappend lines "" [expr {$changed ? "The layout was changed." : "Nothing needed repair, and the layout is as routed."}]
    set channel [open $out/5_2_eco.rpt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# The database is kept under another name for a look at what failed.
if {[llength $failures]} {
    set name [expr {$pass eq "check" ? "5_2_eco" : "5_2_eco_$pass"}]
    write_db $out/${name}_failed.odb
    write_def $out/${name}_failed.def
    error "ECO checks failed: $failures"
}

# GUARDED NETS
if {$pass eq "func"} {
    set guarded {}
    foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]] {
        set net [get_nets -of_objects $pin]
        if {[llength $net] && [get_property $pin slack_max] < $eco_func_guard} {
            lappend guarded [get_full_name $net]
        }
    }
    set guarded [lsort -unique $guarded]
    set channel [open $guard_file w]
    puts $channel $guarded
    close $channel
    puts "[llength $guarded] nets within $eco_func_guard ns of functional setup"
}

if {$pass eq "check"} {
    checkpoint 5_2_eco
} else {
    set channel [open $out/5_2_eco_$pass.txt w]
    puts $channel $record
    close $channel
    write_db $out/5_2_eco_$pass.odb
}
