source [file join [file dirname [info script]] common.tcl]

resume 4_cts 1
set_dont_use $dont_use_cells

# GLOBAL ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DETAILED ROUTING
detailed_route -output_drc $out/5_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_placement

checkpoint 5_route
