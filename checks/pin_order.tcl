set root [file dirname [file dirname [file normalize [info script]]]]

# RESULTS
set passed 0
set failed 0
proc result {item ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $item: $detail"
        incr passed
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set database [input DATABASE $root/build/fde_top/6_final.odb]
set settings_file [input SETTINGS $root/flow/fde_top/settings.tcl]
set report [input REPORT $root/build/reports/pin_order.txt]
if {![file readable $database] || [catch {read_db $database} message]} {
    puts "FAIL inputs: cannot read $database"
    exit 1
}
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
    puts "FAIL inputs: cannot read $settings_file: $message"
    exit 1
}
lassign [$settings eval {set notch}] notch_west notch_south notch_east notch_north
set setback [$settings eval {set notch_pin_setback}]
set corner_port [$settings eval {set notch_corner_port}]
interp delete $settings
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# EXPECTED PINS
# Four lanes of 40 receive bits, a receive clock and 40 transmit bits, and the shared transmit
# clock, in lane order round the notch with the transmit clock between lanes 1 and 2.
set lane_bits 40
set expected {}
foreach lane {0 1 2 3} {
    lappend expected [list rx_clk$lane $lane - clock input]
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
        lappend expected [list "serdes_rx${lane}_data\[$bit\]" $lane $bit rx input]
    }
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
        lappend expected [list "serdes_tx${lane}_data\[$bit\]" $lane $bit tx output]
    }
}
lappend expected [list $corner_port tx_clk - clock input]

# PLACED PINS
# A pin sits on the notch's south edge or on its east edge, set back by the router's spacing.
set tolerance [expr {$setback + 0.01}]
set missing {}
set off_edge {}
set walk {}
foreach entry $expected {
    lassign $entry name lane bit bus direction
    set bterm [$block findBTerm $name]
    set box ""
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set box $shape
            }
        }
    }
    if {$box eq ""} {
        lappend missing $name
        continue
    }
    set layer [[$box getTechLayer] getName]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set io [string tolower [$bterm getIoType]]
    if {$y1 <= $notch_south && $notch_south - $y1 < $tolerance && $x >= $notch_west && $x <= $notch_east} {
        set edge "notch south"
        set along $x
    } elseif {$x0 >= $notch_east && $x0 - $notch_east < $tolerance && $y >= $notch_south && $y <= $notch_north} {
        set edge "notch east"
        set along [expr {$notch_east - $notch_west + $y - $notch_south}]
    } else {
        lappend off_edge [format "%s at %.2f %.2f" $name $x $y]
        continue
    }
    if {$io ne $direction} {
        lappend off_edge "$name is an $io"
    }
    lappend walk [list $along $name $lane $bit $bus $io $edge $layer $x $y]
}
result pin-order-present [expr {![llength $missing]}] \
    "[expr {[llength $expected] - [llength $missing]}] of [llength $expected] lane pins placed [lrange $missing 0 4]"
result pin-order-edges [expr {![llength $off_edge]}] \
    "[llength $off_edge] lane pins off the notch edges or of the wrong direction [lrange $off_edge 0 4]"

# LANE ORDER
# Walking from the west end of the south edge to the north end of the east edge, the lanes come
# once each and in order. Within a lane each bus is in one piece and its bits run one way.
set walk [lsort -real -index 0 $walk]
set runs {}
set previous ""
foreach pin $walk {
    lassign $pin along name lane
    if {$lane ne $previous} {
        lappend runs [list $lane $name 0]
        set previous $lane
    }
    lset runs end 2 [expr {[lindex $runs end 2] + 1}]
}
set order [lmap run $runs {lindex $run 0}]
set intruders {}
foreach run $runs {
    lassign $run lane name count
    if {$lane ne "tx_clk" && $count < 5} {
        lappend intruders "$name"
    }
}
result pin-order-lanes [expr {$order eq {0 1 tx_clk 2 3}}] \
    "lanes along the notch [join $order { }], expected 0 1 tx_clk 2 3 [lrange $intruders 0 4]"
set broken {}
foreach lane {0 1 2 3} {
    set buses {}
    set bits [dict create rx {} tx {}]
    foreach pin $walk {
        lassign $pin along name pin_lane bit bus
        if {$pin_lane ne $lane} {
            continue
        }
        if {[lindex $buses end] ne $bus} {
            lappend buses $bus
        }
        if {$bit ne "-"} {
            dict lappend bits $bus $bit
        }
    }
    if {[llength $buses] != [llength [lsort -unique $buses]]} {
        lappend broken "lane $lane buses split: [join $buses { }]"
    }
    dict for {bus found} $bits {
        if {$found ne [lsort -integer -increasing $found] && $found ne [lsort -integer -decreasing $found]} {
            lappend broken "lane $lane $bus bits out of order"
        }
    }
}
result pin-order-bits [expr {![llength $broken]}] "[llength $broken] lanes out of bit order [lrange $broken 0 3]"

# REPORT
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "SerDes-edge pins of fde_top in lane order, from the west end of the notch's south edge"
puts $channel "to the north end of its east edge (pin centres in um, origin at the block's south-west corner)"
puts $channel ""
puts $channel [format "%-5s  %-22s  %-4s  %-3s  %-9s  %-11s  %-6s  %9s  %9s" order pin lane bit direction edge layer x y]
set index 0
foreach pin $walk {
    lassign $pin along name lane bit bus io edge layer x y
    incr index
    if {$lane eq "tx_clk"} {
        set lane -
    }
    puts $channel [format "%-5d  %-22s  %-4s  %-3s  %-9s  %-11s  %-6s  %9.3f  %9.3f" \
        $index $name $lane $bit $io $edge $layer $x $y]
}
close $channel
puts "report in $report"

finish
