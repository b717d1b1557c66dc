source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
set ::clock_tree_built 1
read_db $out/6_final.odb
read_libraries $corner
read_sdc $views/views.sdc
source $rc_script
estimate_parasitics -placement

# VIEWS
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
