source [file join [file dirname [info script]] common.tcl]

resume 5_1_grt 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# DETAILED ROUTING
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $out/5_route_drc.rpt {*}$route_options

# A tool may repair timing once more on extracted wires, routing what it changes.
hook route

# CHECKS
# A router violation, an unrouted net or negative slack stops the flow, unless signoff/pending
# lists it. The database is kept under another name for a look at what failed.
set violations 0
set channel [open $out/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set pending {}
set pending_file [file join [file dirname $flow_dir] signoff pending]
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    while {[gets $channel line] >= 0} {
        lappend pending [lindex [split [string trim $line]] 0]
    }
    close $channel
}
set checks [list \
    $level:routing:drc [expr {$violations > 0}] "$violations router violations" \
    $level:routing:unrouted [expr {[llength $unrouted] > 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"]
foreach corner {slow fast} {
    foreach {check min_max} {setup max hold min} {
        set slack [expr {[sta::worst_slack_scene [sta::find_corner $corner] $min_max] * 1e9}]
        lappend checks $level:slack:$check/func/$corner_suffix($corner) [expr {$slack < 0}] \
            [format "%s slack %.3f ns at %s" $check $slack $corner]
    }
}
set failures {}
foreach {key bad detail} $checks {
    set listed 0
    foreach pattern $pending {
        if {$pattern ne "" && ([string match $pattern $key] || [string match $pattern:* $key])} {
            set listed 1
        }
    }
    if {!$bad} {
        puts "PASS $key: $detail"
    } elseif {$listed} {
        puts "PENDING $key: $detail"
    } else {
        puts "FAIL $key: $detail"
        lappend failures $key
    }
}
if {[llength $failures]} {
    write_db $out/5_route_failed.odb
    write_def $out/5_route_failed.def
    error "routing checks failed: $failures"
}

checkpoint 5_route
