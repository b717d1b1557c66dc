source [file join [file dirname [info script]] .. arrangement_a.tcl]

# Lane 0 of the DFE port serves u_link0 and u_link1 and its pins face the lower bank row, whose
# pair channel holds their read registers, so that its wires cross the banks on Metal5. Lane 1
# stays level with the strip above the banks, beside u_link2 and u_link3.
set east_pin_groups {
    {dfe_dl_valid dfe_dl_ready dfe_dl_tag0 dfe_dl_iq0 dfe_ul_valid dfe_ul_ready dfe_ul_tag0 dfe_ul_iq0} 400.0
    {dfe_dl_tag1 dfe_dl_iq1 dfe_ul_tag1 dfe_ul_iq1} 1530.0
}
