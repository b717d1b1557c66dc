source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/eco/procs.tcl

# The final database against the released one, whose snapshot the edit kept.
read_db $out/6_final.odb
set block [ord::get_db_block]
set channel [open $out/eco_start.snapshot]
set before [read $channel]
close $channel
set after [layout_snapshot $block]
set changes [layout_changes $before $after]

set report $out/eco_changes.rpt
set lines [list "ECO of $level against $::env(START_DB)" "" [format "%-14s %6s" change count]]
foreach {kind label} {added "cells added" removed "cells removed" resized "cells resized" moved "cells moved"
        rerouted "nets rerouted" dropped "nets removed"} {
    lappend lines [format "%-14s %6d" $label [llength [dict get $changes $kind]]]
}
set summary $lines
foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
        lappend lines "" "Cells $kind"
        foreach name [lsort [dict get $changes $kind]] {
            set cells [lindex [expr {$kind eq "removed" ? $before : $after}] 0]
            lappend lines "  $name [lindex [dict get $cells $name] 0]"
        }
    }
}
foreach {kind label} {rerouted "Nets rerouted" dropped "Nets removed"} {
    lappend lines "" $label
    foreach name [lsort [dict get $changes $kind]] {
        lappend lines "  $name"
    }
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $summary \n]
