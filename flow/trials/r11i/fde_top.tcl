source [file join [file dirname [info script]] .. r11c/fde_top.tcl]

# Wires from the strip above the banks to the south pins and to u_link0's core pins run 1.4 to
# 1.5 mm, and two of them ended over the slew limit at sign-off behind a single buffer. Placement
# buffers every wire longer than 700 um.
set max_wire_length 700
