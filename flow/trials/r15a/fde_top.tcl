# Partitions one row taller (786.24 um). The south-west leg keeps its 10.08 um margin and 25.2 um
# channel, so u_link1 rises 3.78 um and the setback under the notch narrows to 23.94 um. The
# north-east leg rises 7.56 um to keep the 10.08 um gap over u_link1, its setback east of the
# notch narrows to 12.48 um and its channel stays 25.44 um; the north margin narrows to 26.82 um.
set partition_places {
    u_link0 {30.24 10.08 R0}
    u_link1 {30.24 821.52 R0}
    u_link2 {999.84 1617.84 MYR90}
    u_link3 {1811.52 1617.84 MYR90}
}
set lane_buffer_keepouts {
    {1811.52 3117.84 2603.04 3137.4}
}
set lane_channels {
    {2.4 3.78 30.24 1629.18}
    {2.4 796.32 1643.04 821.52}
    {1786.08 1617.84 1811.52 3137.4}
}
set link_straps {VDD 1798.8 VSS 993.6}
