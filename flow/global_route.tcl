source [file join [file dirname [info script]] common.tcl]

resume 4_cts 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EDGE DIODES
source $flow_dir/edge_diodes.tcl
detailed_placement
global_connect

# GLOBAL ROUTING
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_routing_adjustments
global_route -congestion_report_file $out/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DESIGN RULES
# The edge diodes, the clock tree and the hold buffers come after placement's design repair, and
# the global routes are the first wires that go round the blocks and along the channels. A level
# that sets a margin repairs slew and capacitance on them here, while new buffers still find rows
# near their nets.
global_route -start_incremental
if {[info exists route_design_margin]} {
    repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
}

# TIMING REPAIR
# Setup reads worse on global routes than after extraction, so the margin stays small here.
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_grt_congestion.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# FILL
# Fill cells go in before detailed routing, and decap cells not at all, because the kit's decap
# cells break a Metal1 rule next to some cells.
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

checkpoint 5_1_grt
