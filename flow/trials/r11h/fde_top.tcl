source [file join [file dirname [info script]] .. r11g/fde_top.tcl]

# Rows only where the top's cells go: a 60 um column beside the banks, the strip above the banks
# north of a 66 um channel, the pair channels and the setbacks of the lanes. The column takes the
# logic that serves u_link0 and u_link1, so that less of it talks across the bank field's north
# edge. The rest of the elbow is routing channel: 48 um along the partitions' core pins, the gap
# between the bank rows, the margin under the banks and the 66 um along the banks' north edge,
# where their pair channels open. The north margin over u_link3 carries lane 3 alone.
set routing_channels {
    {1815.36 3110.28 2603.04 3137.4}
    {1530.24 3.78 1578.24 1522.25}
    {1578.24 3.78 2603.04 25.24}
    {1638.04 720.73 2603.04 760.76}
    {1578.24 1456.25 2603.04 1522.25}
}
