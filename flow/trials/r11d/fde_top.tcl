source [file join [file dirname [info script]] .. r11c/fde_top.tcl]

# Rows only where the top's cells go: a 50 um column beside the partitions' core pins, the strip
# above the banks and the pair channels. The rest of the elbow is routing channel.
set routing_channels {
    {1530.24 3.78 1588.32 1456.25}
    {1588.32 3.78 2603.04 25.24}
    {1638.04 720.73 2603.04 760.76}
    {1588.32 1456.25 2603.04 1511.25}
}
set place_density 0.70
