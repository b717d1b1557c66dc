source [file join [file dirname [info script]] .. r11c/fde_top.tcl]

# Rows only where the top's cells go: a 50 um column beside the banks, the strip above the banks,
# the pair channels and the setbacks of the lanes. The rest of the elbow is routing channel: 58 um
# along the partitions' core pins, the gap between the bank rows, the margin under the banks and
# 20 um along the banks' north edge, where their pair channels open.
set routing_channels {
    {1530.24 3.78 1588.32 1476.25}
    {1588.32 3.78 2603.04 25.24}
    {1638.04 720.73 2603.04 760.76}
    {1588.32 1456.25 2603.04 1476.25}
}
set soft_keepouts {
    {989.76 1610.28 1007.52 3137.4}
    {30.24 1600.2 1530.24 1629.18}
    {1007.52 3110.28 1789.98 3137.4}
}
set place_density 0.75
