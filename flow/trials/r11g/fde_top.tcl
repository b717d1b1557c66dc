# ARRANGEMENT A WITH THE DFE LANES AT THEIR PAIR CHANNELS, ROWS AT 62% TO 65%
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

# Rows only where the top's cells go: a 25 um column beside the banks, the strip above the banks,
# the pair channels and the setbacks of the lanes. The rest of the elbow is routing channel: 83 um
# along the partitions' core pins, the gap between the bank rows, the margin under the banks and
# 20 um along the banks' north edge, where their pair channels open. The north margin over
# u_link3 carries lane 3 alone.
set routing_channels {
    {1815.36 3110.28 2603.04 3137.4}
    {1530.24 3.78 1613.28 1476.25}
    {1613.28 3.78 2603.04 25.24}
    {1638.04 720.73 2603.04 760.76}
    {1613.28 1456.25 2603.04 1476.25}
}
set soft_keepouts {
    {989.76 1610.28 1007.52 3137.4}
    {30.24 1600.2 1530.24 1629.18}
    {1007.52 3110.28 1789.98 3137.4}
}
set place_density 0.75
