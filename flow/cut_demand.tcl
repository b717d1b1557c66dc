source [file join [file dirname [info script]] common.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CUTS
# Each cut is a name and a line: a horizontal line is {y Y x0 x1}, a vertical one {x X y0 y1}. A
# signal net is counted on a cut when its pins lie on both sides of the line and the span of its
# pins along the line overlaps the cut, so that its wire must cross there.
set cuts $::env(CUTS)
array set count {}
foreach {name line} $cuts {
    set count($name) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    foreach {name line} $cuts {
        lassign $line axis at from to
        if {$axis eq "y"} {
            set crosses [expr {$y_low < $at && $y_high > $at && $x_high >= $from && $x_low <= $to}]
        } else {
            set crosses [expr {$x_low < $at && $x_high > $at && $y_high >= $from && $y_low <= $to}]
        }
        if {$crosses} {
            incr count($name)
        }
    }
}
foreach {name line} $cuts {
    puts [format "%-28s %-30s %5d nets" $name $line $count($name)]
}
