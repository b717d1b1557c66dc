source [file join [file dirname [info script]] common.tcl]

# In shift mode scan_clk reaches every clock port, so paths between the functional domains get
# a hold check that the functional constraints leave out. They are repaired here, on the tree
# just built, with the shift-mode constraints in place of the functional ones.
resume 4_cts 1
set_dont_use $dont_use_cells

# HOLD REPAIR
# The input port nets are held as they are, because the functional repair has already set
# them between setup and hold, and shift-mode delay there would cost the uplink read data its
# functional setup.
set input_nets [get_nets -of_objects [all_inputs]]
set_dont_touch $input_nets
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $input_nets
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

checkpoint 4_cts
