source [file join [file dirname [info script]] flat_design.tcl]

# A positive margin tightens the check, to see it fail.
set margin [input SLACK_MARGIN 0.0]
if {$margin < 0.0} {
    stop "a negative slack margin would pass negative slack"
}
set report [input REPORT $checks_out/flat_timing_${mode}_$corner.rpt]

# SLACK BY CLOCK
# Each clock's figure is the worst path that it captures, asynchronous checks included.
puts [format "%-10s %10s %10s" clock "setup (ns)" "hold (ns)"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set row [list $name]
    foreach side {max min} {
        set ends [find_timing_paths -to $clock -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            lappend row "none"
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        lappend row [format %.3f $worst]
    }
    puts [format "%-10s %10s %10s" {*}$row]
    if {"none" in $row} {
        result "flat-paths-$name-$mode" 0 "no timed path ends on $name"
    }
}

# WORST PATHS
# Every path group counts here, including bounds to ports that no clock captures.
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        result "flat-$check-$mode-$corner" 0 "no timed path found"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    result "flat-$check-$mode-$corner" [expr {$slack >= $margin}] \
        [format "worst slack %.3f ns at %s" $slack $endpoint]
}

# REPORT
set channel [open $report w]
puts $channel "Flat timing, $mode mode, $corner corner"
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} >> $report
report_checks -path_delay min -fields {slew cap fanout} >> $report
puts "paths in $report"

finish
