set level $::env(LEVEL)
set database $::env(DATABASE)
set netlist $::env(NETLIST_OUT)
set spef $::env(SPEF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![file readable $database]} {
    puts "FAIL inputs: cannot read $database"
    exit 1
}
read_db $database

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
if {$level eq "fde_top"} {
    read_liberty $::env(PARTITION_VIEWS)/fde_link_slow.lib
}
source $platform/setRC.tcl

# NETLIST
# Fill cells have no function, and the netlist is written from the same database as the
# parasitics, so the two always match.
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $netlist

# PARASITICS
# A routed level is extracted with the platform's rules. Before routing, the wires are estimated
# from the placement, which is only good enough to try the checks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
} else {
    puts "NOTE $level: parasitics estimated from the placement in $database"
    estimate_parasitics -placement -spef_file $spef
}
