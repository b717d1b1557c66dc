source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func" || $corner ne "slow"} {
    stop "clock targets hold in func mode at the slow corner, not $mode at $corner"
}

# TARGETS
# CLOCK_TARGETS can tighten a figure, as in "core_clk skew 0.01", and never loosen one.
set limits {
    core_clk insertion 5.1
    core_clk skew 0.8
    rx_clk0 insertion 2.7
    rx_clk0 skew 0.5
    rx_clk1 insertion 2.7
    rx_clk1 skew 0.5
    rx_clk2 insertion 2.7
    rx_clk2 skew 0.5
    rx_clk3 insertion 2.7
    rx_clk3 skew 0.5
    tx_clk skew 0.8
}
set limit [dict create]
foreach {clock figure value} $limits {
    dict set limit $clock $figure $value
}
foreach {clock figure value} [input CLOCK_TARGETS ""] {
    if {![dict exists $limit $clock $figure]} {
        stop "no target $figure for $clock"
    }
    if {$value > [dict get $limit $clock $figure]} {
        stop "$clock $figure of $value ns is looser than the specification's"
    }
    dict set limit $clock $figure $value
}

# SINKS
# Every register and SRAM clock pin is a sink, the banks' included, so that an early bank clock
# counts in the skew. Clock gates drive clocks and are no sinks.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {$drives_clock} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
    }
}

# Latest arrival of the rising edge at each sink, with the late derate. Skew is the spread of
# these arrivals, because pairing an early arrival with a late one would count the derate twice.
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend found [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $found]
}

proc figures {clock pins} {
    global limit
    set found [arrivals $pins]
    if {[llength $found] < [llength $pins] || ![llength $found]} {
        result "clock-$clock" 0 "[llength $found] of [llength $pins] sinks have an arrival"
        return
    }
    lassign [lindex $found 0] earliest first
    lassign [lindex $found end] latest last
    puts [format "%-9s %6d sinks, earliest %.3f ns at %s, latest %.3f ns at %s" \
        $clock [llength $found] $earliest $first $latest $last]
    if {[dict exists $limit $clock insertion]} {
        set target [dict get $limit $clock insertion]
        result "clock-$clock-insertion" [expr {$latest <= $target}] \
            [format "%.3f ns, limit %.2f ns" $latest $target]
    }
    set target [dict get $limit $clock skew]
    set skew [expr {$latest - $earliest}]
    result "clock-$clock-skew" [expr {$skew <= $target}] [format "%.3f ns, limit %.2f ns" $skew $target]
}

# FIGURES
# The transmit clock is held to its skew across the four partitions. The top's own transmit
# registers are reported beside it.
foreach clock [dict keys $limit] {
    if {![dict exists $sinks $clock]} {
        result "clock-$clock" 0 "no sinks found"
        continue
    }
    set pins [dict get $sinks $clock]
    if {$clock eq "tx_clk"} {
        set inside {}
        set outside {}
        foreach pin $pins {
            if {[string match u_link* [get_full_name $pin]]} {
                lappend inside $pin
            } else {
                lappend outside $pin
            }
        }
        set found [arrivals $outside]
        if {[llength $found]} {
            puts [format "tx_clk in the top: %d sinks from %.3f to %.3f ns" \
                [llength $found] [lindex $found 0 0] [lindex $found end 0]]
        }
        set pins $inside
    }
    figures $clock $pins
}

# REPORT
# Each clock by the part of the hierarchy that it reaches. The banks' read clocks are built to
# lead the rest of core_clk by a set amount, and are shown apart with the lead they reach.
set report [input REPORT ""]
if {$report eq ""} {
    finish
}
set settings [interp create]
if {[catch {$settings eval [list source [input SETTINGS $root/flow/fde_top/settings.tcl]]} message]} {
    stop "settings: $message"
}
set leads [$settings eval {set clock_leads}]
interp delete $settings

proc mean {found} {
    return [expr {[tcl::mathop::+ {*}[lmap entry $found {lindex $entry 0}]] / [llength $found]}]
}

proc row {clock group pins {limits ""}} {
    set found [arrivals $pins]
    if {![llength $found]} {
        return [string trimright [format "%-9s %-24s %6d %9s %9s %9s %9s  %s" $clock $group 0 - - - - $limits]]
    }
    set earliest [lindex $found 0 0]
    set latest [lindex $found end 0]
    set text [format "%-9s %-24s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock $group [llength $found] \
        $earliest [mean $found] $latest [expr {$latest - $earliest}] $limits]
    return [string trimright $text]
}

proc limits_of {clock} {
    global limit
    set text {}
    foreach figure {insertion skew} {
        if {[dict exists $limit $clock $figure]} {
            lappend text "$figure [format %.2f [dict get $limit $clock $figure]]"
        }
    }
    return [join $text ", "]
}

set rows {}
set notes {}
foreach clock [lsort [dict keys $limit]] {
    if {![dict exists $sinks $clock]} {
        lappend rows [row $clock "no sinks" {}]
        continue
    }
    set groups [dict create]
    foreach pin [dict get $sinks $clock] {
        set name [string map {\\ {}} [get_full_name $pin]]
        set group top
        regexp {^(u_link[0-9]+)/} $name -> group
        foreach {pattern lead} $leads {
            if {[string match $pattern $name]} {
                set group "bank read clocks"
            }
        }
        dict lappend groups $group $pin
    }
    if {$clock eq "tx_clk"} {
        set inside {}
        dict for {group pins} $groups {
            if {[string match u_link* $group]} {
                lappend inside {*}$pins
            }
        }
        lappend rows [row $clock "four partitions" $inside [limits_of $clock]]
    } else {
        lappend rows [row $clock "all sinks" [dict get $sinks $clock] [limits_of $clock]]
    }
    if {[dict size $groups] > 1} {
        foreach group [lsort [dict keys $groups]] {
            lappend rows [row $clock $group [dict get $groups $group]]
        }
    }
    if {[dict exists $groups "bank read clocks"]} {
        set others {}
        dict for {group pins} $groups {
            if {$group ne "bank read clocks"} {
                lappend others {*}$pins
            }
        }
        set lead [expr {[mean [arrivals $others]] - [mean [arrivals [dict get $groups "bank read clocks"]]]}]
        lappend notes [format "The bank read clocks of %s (%s) lead its other sinks by %.3f ns on the mean, set %s ns." \
            $clock [lindex $leads 0] $lead [lindex $leads 1]]
    }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock insertion and skew, func mode, $corner corner, latest rising arrival at each sink"
puts $channel ""
puts $channel [format "%-9s %-24s %6s %9s %9s %9s %9s  %s" clock sinks count earliest mean latest skew "limits (ns)"]
puts $channel [join $rows \n]
if {[llength $notes]} {
    puts $channel ""
    puts $channel [join $notes \n]
}
close $channel
puts "report in $report"

finish
