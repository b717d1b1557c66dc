source [file join [file dirname [info script]] .. flow common.tcl]

# Plain OpenSTA stands for the chip's timer. It reads the hand-off netlist, SPEF and Liberty of one
# corner and the constraint file named, and nothing else of the flow.
set corner $::env(CORNER)
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# SLACK
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "SLACK %s setup %.4f hold %.4f" $corner $setup $hold]
