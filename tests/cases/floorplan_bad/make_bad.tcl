# This partition layout breaks the floorplan rules on purpose, and is run from the repository root.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here tests/cases/floorplan_bad
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_verilog $here/bad.v
link_design fde_link
initialize_floorplan -die_area {0 0 1460 730} -core_area {2.4 3.78 1457.28 725.76} -site CoreSite
source flow/tracks.tcl

# MACROS
# Both SRAMs keep their pins on the die edge.
place_macro -macro_name u_rx_buf_ram -location {2.4 3.78} -orientation R0 -exact
place_macro -macro_name u_tx_buf_ram -location {715.2 3.78} -orientation R0 -exact

# CELLS
# The rx flop sits in the halo above the first SRAM.
set block [ord::get_db_block]
foreach {name x y} {rx_reg 400.0 142.0 core_reg 600.0 400.0 out_buf 700.0 400.0 tie_0 10.0 700.0
                    tie_1 20.0 700.0 tie_2 30.0 700.0 tie_3 40.0 700.0} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
}

# PINS
# Every port, the SerDes lane too, goes to the east side.
set y 200.0
foreach bterm [$block getBTerms] {
    place_pin -pin_name [$bterm getName] -layer Metal3 -location [list 1460 $y] -pin_size {1.0 0.2} \
        -force_to_die_boundary -placed_status
    set y [expr {$y + 5.0}]
}

# CHAIN
# The core flop is hung behind the rx flop and drives scan_out[0].
set tie [$block findInst tie_0]
set scan_out_net [[$tie findITerm L_LO] getNet]
odb::dbInst_destroy $tie
set scan_out [$block findBTerm "scan_out\[0\]"]
$scan_out disconnect
odb::dbNet_destroy $scan_out_net
$scan_out connect [[[$block findInst core_reg] findITerm Q] getNet]

write_def $here/floorplan_bad.def
