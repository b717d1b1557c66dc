source [file join [file dirname [info script]] common.tcl]

resume 5_2_eco 1

# FINAL NETLIST
# Fill cells have no function and are left out of the netlist.
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/6_final_pg.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
check_antennas

checkpoint 6_final
