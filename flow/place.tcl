source [file join [file dirname [info script]] common.tcl]

resume 2_pdn
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven -timing_driven

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Clocks are still ideal here, so the slack is a guide for the clock tree stage.
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

checkpoint 3_place
