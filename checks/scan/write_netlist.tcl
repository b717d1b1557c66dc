set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_db $::env(DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Fill, decap and antenna cells carry no logic, so they are left out of the netlist.
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}] $::env(NETLIST)
