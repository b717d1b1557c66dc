source [file join [file dirname [info script]] .. r11e/fde_top.tcl]

# The lane-3 strip over u_link3 becomes a channel instead of rows under a hard blockage.
set lane_buffer_keepouts {}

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
