source [file join [file dirname [info script]] common.tcl]

read_db $out/6_final.odb

# PARASITICS
# The platform's rules hold one nominal model and no corners, so one extraction serves them all.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
