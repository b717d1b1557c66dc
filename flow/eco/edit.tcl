source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/eco/procs.tcl
source $flow_dir/eco/$level.tcl

# START
# The released database is read where it lies, and every checkpoint goes to the ECO's folder.
set start $::env(START_DB)
set out [file dirname $start]
resume [file rootname [file tail $start]] 1
set out $::env(OUT)
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set before [layout_snapshot $block]
set channel [open $out/eco_start.snapshot w]
puts $channel $before
close $channel

# NETLISTS
set patched [read_flat_netlist $::env(NETLIST)]
set released [read_flat_netlist $::env(RELEASE_NETLIST)]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name [$inst getName]] $inst
}

proc register_name {name} {
    regsub {\$_[A-Z]*DFF[A-Z]*_\w*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}
proc data_pin {master} {
    return [expr {[string match sg13g2_slgcp_* $master] ? "GATE" : "D"}]
}

# REGISTERS
# Registers keep their names from synthesis to the routed database, so those that the patched
# netlist lacks are removed and those that the database lacks are added.
set added {}
set changed {}
dict for {name cell} [dict get $patched cells] {
    set master [lindex $cell 0]
    if {![is_boundary $master] || [string match RM_* $master]} {
        continue
    }
    if {![dict exists $instances $name]} {
        lappend added $name
        lappend changed $name
    } elseif {[register_name $name] in $eco_registers} {
        lappend changed $name
    }
}
set removed {}
dict for {name inst} $instances {
    set master [[$inst getMaster] getName]
    if {[is_boundary $master] && ![string match RM_* $master] && ![dict exists $patched cells $name]} {
        lappend removed $name
    }
}
foreach name $eco_registers {
    if {$name ni [lmap cell $changed { register_name $cell }]} {
        error "register $name is not in the patched netlist"
    }
}
puts "registers: [llength $changed] changed, [llength $added] added ($added), [llength $removed] removed ($removed)"
if {[llength $added] != [llength $removed]} {
    error "each added register takes the scan place of a removed one, but $added are added and $removed removed"
}

# Each added flop is clocked and reset like the one whose place it takes.
set partners [dict create]
foreach name $added old_name $removed {
    set pins [lindex [dict get $patched cells $name] 1]
    set old_pins [lindex [dict get $released cells $old_name] 1]
    foreach pin {CLK RESET_B} {
        set source [cone_signature $patched [dict get $pins $pin]]
        set old_source [cone_signature $released [dict get $old_pins $pin]]
        if {$source ne $old_source} {
            error "$name/$pin comes from $source, but $old_name/$pin from $old_source"
        }
    }
    dict set partners $name $old_name
}

# FILL
# Fill goes only where new cells will stand, which is in the removed flops' places or beside the
# cells that they connect.
set fill_cells_placed [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set bbox [$inst getBBox]
        dict set fill_cells_placed [$inst getName] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
}
proc take_out_fill {x y} {
    global block eco_fill_window fill_cells_placed
    set dbu [$block getDbUnitsPerMicron]
    lassign $eco_fill_window width height
    set x_min [expr {$x - $width * $dbu}]
    set x_max [expr {$x + $width * $dbu}]
    set y_min [expr {$y - $height * $dbu}]
    set y_max [expr {$y + $height * $dbu}]
    set count 0
    dict for {name box} $fill_cells_placed {
        lassign $box left bottom right top
        if {$right > $x_min && $left < $x_max && $top > $y_min && $bottom < $y_max} {
            odb::dbInst_destroy [$block findInst $name]
            dict unset fill_cells_placed $name
            incr count
        }
    }
    return $count
}

# INCREMENTAL GLOBAL ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -start_incremental

# OLD CONES
# Everything combinational behind the changed registers' data pins and the removed registers is
# a candidate for removal, and goes once it feeds nothing.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc database_cone {net} {
    set cells {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_boundary [[$driver getMaster] getName]]} {
            continue
        }
        lappend cells $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $cells
}

set candidates {}
foreach name $changed {
    if {[dict exists $instances $name]} {
        set inst [dict get $instances $name]
        set iterm [$inst findITerm [data_pin [[$inst getMaster] getName]]]
        lappend candidates {*}[database_cone [$iterm getNet]]
        $iterm disconnect
    }
}

# REMOVED REGISTERS
set places [dict create]
foreach name $removed {
    set inst [dict get $instances $name]
    set place [dict create origin [$inst getOrigin] orient [$inst getOrient] master [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set place [[$iterm getMTerm] getName] $net
        }
    }
    dict set places $name $place
    lappend candidates {*}[database_cone [dict get $place [data_pin [dict get $place master]]]]
    odb::dbInst_destroy $inst
    dict unset instances $name
}

# SWEEP
# A cell goes when its outputs reach no pin but antenna diodes, which go with it.
set candidates [lsort -unique [lmap inst $candidates { plain_name [$inst getName] }]]
set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name $candidates {
        if {![dict exists $instances $name]} {
            continue
        }
        set inst [dict get $instances $name]
        set loads 0
        set diodes {}
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lappend nets [$net getName]
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    lappend diodes [$load getInst]
                } else {
                    incr loads
                }
            }
        }
        if {$loads} {
            continue
        }
        foreach diode $diodes {
            lappend swept [plain_name [$diode getName]]
            dict unset instances [plain_name [$diode getName]]
            odb::dbInst_destroy $diode
        }
        lappend swept $name
        dict unset instances $name
        odb::dbInst_destroy $inst
        foreach net_name $nets {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
puts "removed [llength $removed] registers and [llength $swept] cells that fed only them and the changed registers"

# ADDED REGISTERS
# Each is a scan flop on its partner's clock leaf, reset, scan enable and scan input, in the
# partner's place. The partner's scan successors move to its output.
set scan_flop [$db findMaster [dict get $scan_twins sg13g2_dfrbpq_1]]
set new_cells {}
foreach name $added {
    set place [dict get $places [dict get $partners $name]]
    set inst [odb::dbInst_create $block $scan_flop $name]
    $inst setOrient [dict get $place orient]
    $inst setOrigin {*}[dict get $place origin]
    $inst setPlacementStatus PLACED
    foreach pin {CLK RESET_B SCE SCD} {
        [$inst findITerm $pin] connect [dict get $place $pin]
    }
    set output [dict get [lindex [dict get $patched cells $name] 1] Q]
    set net [odb::dbNet_create $block $output]
    [$inst findITerm Q] connect $net
    set old_output [dict get $place Q]
    foreach iterm [$old_output getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "SCD" && ![regexp {^sg13g2_(buf|dly)} [[$load getMaster] getName]]} {
            error "[$load getName]/$pin still reads the removed [dict get $partners $name]"
        }
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength [$old_output getITerms]] == 0 && [llength [$old_output getBTerms]] == 0} {
        odb::dbNet_destroy $old_output
    }
    dict set instances $name $inst
    lappend new_cells $inst
}

# NEW CONES
# The patched netlist's cones of the changed registers are copied in. They end on nets driven by
# registers, clock gates, macros or ports, which are found in the database by their drivers.
set cone_cells {}
set cone_nets [dict create]
foreach name $changed {
    set master [lindex [dict get $patched cells $name] 0]
    set net [dict get [lindex [dict get $patched cells $name] 1] [data_pin $master]]
    lassign [fanin_cone $patched $net] cells ends
    foreach cell $cells {
        if {$cell ni $cone_cells} {
            lappend cone_cells $cell
        }
    }
    foreach end $ends {
        dict set cone_nets $end end
    }
}

proc database_net {netlist net} {
    global block instances
    lassign [dict get $netlist drivers $net] driver pin
    if {$driver eq "port"} {
        set result [[$block findBTerm $net] getNet]
    } else {
        set result [[[dict get $instances $driver] findITerm $pin] getNet]
    }
    if {$result eq "NULL"} {
        error "net $net of the patched netlist has no counterpart"
    }
    return $result
}

proc eco_name {name} {
    return eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

set nets_of [dict create]
dict for {net kind} $cone_nets {
    dict set nets_of $net [database_net $patched $net]
}
foreach cell $cone_cells {
    lassign [dict get $patched cells $cell] master pins
    set inst_name [eco_name $cell]
    if {[$block findInst $inst_name] ne "NULL"} {
        error "cell $inst_name is already in the database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    dict for {pin net} $pins {
        if {![dict exists $nets_of $net]} {
            set net_name [eco_name $net]
            if {[$block findNet $net_name] ne "NULL"} {
                error "net $net_name is already in the database"
            }
            dict set nets_of $net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect [dict get $nets_of $net]
    }
    lappend new_cells $inst
}
foreach name $changed {
    set master [lindex [dict get $patched cells $name] 0]
    set pin [data_pin $master]
    set net [dict get [lindex [dict get $patched cells $name] 1] $pin]
    if {![dict exists $nets_of $net]} {
        dict set nets_of $net [database_net $patched $net]
    }
    [[dict get $instances $name] findITerm $pin] connect [dict get $nets_of $net]
}
puts "added [llength $added] registers and [llength $cone_cells] cells of the patched cones"

# PLACEMENT
# A new gate starts at the centre of the placed cells that it connects, and the legalizer then
# moves only new cells. Everything else is locked meanwhile.
set unplaced [lrange $new_cells [llength $added] end]
foreach round {1 2} {
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
                    lassign [$cell getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
set removed_fill 0
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] connects no placed cell"
    }
    lassign [$inst getLocation] x y
    incr removed_fill [take_out_fill $x $y]
}
puts "$removed_fill fill cells taken out"

# The legalizer warns that fill is left in the rows. What is left is locked, and the new cells
# go into the room taken out around them.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net whose pins changed, or that reaches a new cell, loses its wires and is routed again.
set after [layout_snapshot $block]
set changes [layout_changes $before $after]
set touched [dict create]
foreach name [dict get $changes rerouted] {
    dict set touched $name 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental

# DETAILED ROUTING
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
set drc_report $out/5_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_options
# Diodes go in before the fill, which would leave them no room.
if {[check_antennas]} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_report {*}$route_options
    check_antennas
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# SCAN CHAINS
# The chain table of the release, with each removed flop's name given to the one in its place.
set channel [open [file join [file dirname $start] scan_chains.txt]]
set table [read $channel]
close $channel
set names {}
dict for {name old_name} $partners {
    lappend names $old_name $name
}
set channel [open $out/scan_chains.txt w]
puts -nonewline $channel [string map $names $table]
close $channel

# CHANGE REPORT
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set changes [layout_changes $before [layout_snapshot $block]]
set lines [list "Edit of $level from $start" ""]
foreach {kind label} {added "cells added" removed "cells removed" resized "cells resized" moved "cells moved"
        rerouted "nets rerouted" dropped "nets removed"} {
    lappend lines [format "%-14s %6d" $label [llength [dict get $changes $kind]]]
}
lappend lines "" "registers added: $added" "registers removed: $removed" "registers changed: $changed" \
    "fill cells taken out: $removed_fill"
foreach kind {added removed moved} {
    lappend lines "" "cells $kind:" {*}[lmap name [lsort [dict get $changes $kind]] { string cat "  " $name }]
}
lappend lines "" "nets rerouted:" {*}[lmap name [lsort [dict get $changes rerouted]] { string cat "  " $name }]
set channel [open $out/5_route_edit.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 12] \n]

# CHECKS
# A router violation or an unrouted net stops the stage. Slack is left to the repair stage.
set violations [router_violations $drc_report]
set unrouted [unrouted_nets]
set failures [judge [list \
    $level:routing:drc [expr {$violations > 0}] "$violations router violations" \
    $level:routing:unrouted [expr {[llength $unrouted] > 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"]]
if {[llength $failures]} {
    write_db $out/5_route_failed.odb
    write_def $out/5_route_failed.def
    error "ECO routing checks failed: $failures"
}

checkpoint 5_route
