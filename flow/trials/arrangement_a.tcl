# ARRANGEMENT A OF THE OUTLINE RECORD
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
