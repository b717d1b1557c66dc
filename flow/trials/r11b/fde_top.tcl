source [file join [file dirname [info script]] .. arrangement_a.tcl]

# The column beside u_link0 and u_link1 carries wires only up to 150 um below the strip, so
# that the top's logic is placed north of the bank field.
set routing_channels {
    {1530.24 3.78 1638.04 1300.0}
}
