# ARRANGEMENT A WITH THE DFE LANES AT THEIR PAIRS, ROWS AT 62%
# The built topology inside 8.19 mm2: the elbow narrowed to 1,075 um, the notch 987.36 x 1,512.96
# um (18.2%), the turned bank pairs two by two against the east edge.
set die_area {0 0 2605.44 0 2605.44 3144.66 987.36 3144.66 987.36 1631.7 0 1631.7}
set core_area {2.4 3.78 2603.04 3.78 2603.04 3137.4 989.76 3137.4 989.76 1629.18 2.4 1629.18}
set notch {0 1631.7 987.36 3144.66}
set partition_places {
    u_link0 {30.24 10.08 R0}
    u_link1 {30.24 817.74 R0}
    u_link2 {1007.52 1610.28 MYR90}
    u_link3 {1815.36 1610.28 MYR90}
}
set lane_buffer_keepouts {
    {1815.36 3110.28 2603.04 3137.4}
}
set lane_channels {
    {2.4 3.78 30.24 1629.18}
    {2.4 792.54 1643.04 817.74}
    {1789.98 1610.28 1815.36 3137.4}
}
set bank_pairs {
    {1 3} {1643.04 30.24}
    {0 2} {2123.04 30.24}
    {5 7} {1643.04 765.76}
    {4 6} {2123.04 765.76}
}
set link_straps {VDD 1802.67 VSS 997.44}

# Lane 0 of the DFE port serves u_link0 and u_link1 and its pins face the lower bank row, whose
# pair channel holds their read registers, so that its wires cross the banks on Metal5. Lane 1
# stays level with the strip above the banks, beside u_link2 and u_link3.
set east_pin_groups {
    {dfe_dl_valid dfe_dl_ready dfe_dl_tag0 dfe_dl_iq0 dfe_ul_valid dfe_ul_ready dfe_ul_tag0 dfe_ul_iq0} 400.0
    {dfe_dl_tag1 dfe_dl_iq1 dfe_ul_tag1 dfe_ul_iq1} 1530.0
}

# Rows only where the top's cells go: a 50 um column beside the partitions' core pins, the strip
# above the banks and the pair channels. The rest of the elbow is routing channel.
set routing_channels {
    {1530.24 3.78 1588.32 1456.25}
    {1588.32 3.78 2603.04 25.24}
    {1638.04 720.73 2603.04 760.76}
    {1588.32 1456.25 2603.04 1511.25}
}
set place_density 0.70
