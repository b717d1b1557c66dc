source [file join [file dirname [info script]] common.tcl]

# The committed constraints are read as sign-off reads them, one corner per session, on the layout
# from its DEF with that corner's parasitics and the clock tree propagated. A port budget that
# counts from the mean clock arrival then names the clock pin of the register nearest that mean at
# this corner, and write_sdc gives it as plain SDC. This runs in OpenROAD, whose timer sign-off and
# the open timers share. The layout tool's delay calculator puts the clock arrivals elsewhere, so
# it picks other registers, and its file of the top's shift mode missed the committed slack by 5 ps.
set corner $::env(CORNER)
read_abstracts
read_libraries $corner
read_def $out/6_final.def
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# Slack of the committed constraints, which the written file must give again
set channel [open $::env(SLACK) w]
puts $channel [format "SLACK %s setup %.4f hold %.4f" $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $channel

write_sdc -no_timestamp $::env(HANDOFF_SDC)
