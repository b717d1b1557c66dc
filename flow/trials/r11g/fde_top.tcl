source [file join [file dirname [info script]] .. r11f/fde_top.tcl]

# The DFE pins face the logic they talk to. The downlink lanes leave the pair registers in the
# downlink pair channels, lane 0 in the lower bank row and lane 1 in the upper one, and cross the
# banks east of them on Metal5. The uplink lanes feed the partitions' core pins, lane 0 those of
# u_link0 and u_link1 beside the lower row and lane 1 those of u_link2 and u_link3 above the strip.
set east_pin_groups {
    {dfe_dl_valid dfe_dl_ready dfe_dl_tag0 dfe_dl_iq0} 380.0
    {dfe_ul_valid dfe_ul_ready dfe_ul_tag0 dfe_ul_iq0} 560.0
    {dfe_dl_tag1 dfe_dl_iq1} 1130.0
    {dfe_ul_tag1 dfe_ul_iq1} 1530.0
}
