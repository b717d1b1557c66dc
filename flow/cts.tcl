source [file join [file dirname [info script]] common.tcl]

resume 3_place
set_dont_use $dont_use_cells

# CLOCK TREE
# A level can ask for sinks that lead the rest of their tree, as the delay-memory banks' read
# clocks do. The lead is given as a negative latency, which the tree builder turns into skew.
foreach {pattern lead} $clock_leads {
    set_clock_latency [expr {-$lead}] [get_pins $pattern]
}
set tree_options {}
set repair_options {}
hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$tree_options

# The constraints are read again so that the port delays follow the tree just built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

checkpoint 4_cts
