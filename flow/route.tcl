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

route_last_violations $out/5_route_drc.rpt

# CHECKS
# A router violation, an unrouted net or negative slack stops the flow, unless signoff/pending
# lists it. The database is kept under another name for a look at what failed.
set violations [router_violations $out/5_route_drc.rpt]
set unrouted [unrouted_nets]
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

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
set failures [judge $checks]
if {[llength $failures]} {
    write_db $out/5_route_failed.odb
    write_def $out/5_route_failed.def
    error "routing checks failed: $failures"
}

checkpoint 5_route
