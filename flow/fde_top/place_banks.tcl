# Read data leaves a bank with less than half a nanosecond to spare, so the select and the
# registers behind each read data pin are put into the pair channel, level with the pin. The
# channels are soft blockages, which global placement leaves to these cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_depth 4
set turned_width [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
array set bank {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp $bank_index_pattern [$inst getName] -> index]} {
        set bank($index) $inst
    }
}

array set target_y {}
array set target_x {}
foreach {pair origin} $bank_pairs {
    lassign $origin x y
    set channel_x [expr {$x + $turned_width + $bank_channel / 2.0}]
    foreach index $pair {
        foreach iterm [$bank($index) getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

            # FOLLOW THE READ DATA
            # Cells are followed through logic up to the first register on each branch.
            set nets [list [$iterm getNet]]
            for {set level 0} {$level < $read_depth && [llength $nets]} {incr level} {
                set next {}
                foreach net $nets {
                    foreach load [$net getITerms] {
                        if {![$load isInputSignal]} {
                            continue
                        }
                        set inst [$load getInst]
                        set master [$inst getMaster]
                        if {[$master isBlock] || [$inst isFixed]} {
                            continue
                        }
                        set name [$inst getName]
                        lappend target_y($name) $pin_y
                        lappend target_x($name) $channel_x
                        if {[$inst findITerm SCD] ne "NULL"} {
                            continue
                        }
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
                set nets $next
            }
        }
    }
}

# DRIVERS
# A register or clock gate whose loads all lie in one channel goes there too, at their mean
# height: the select and the enable behind each clock gate. Two rounds reach the enable
# register behind a gate.
for {set round 0} {$round < 2} {incr round} {
    foreach name [array names target_y] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set driver {}
            set ys {}
            set xs {}
            set all_held 1
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$other isOutputSignal]} {
                    set driver $inst
                } elseif {[info exists target_y([$inst getName])]} {
                    lappend ys {*}$target_y([$inst getName])
                    lappend xs {*}$target_x([$inst getName])
                } else {
                    set all_held 0
                }
            }
            if {$driver eq "" || !$all_held || [info exists target_y([$driver getName])]
                || [[$driver getMaster] isBlock] || [$driver isFixed]} {
                continue
            }
            set count [llength $ys]
            set target_y([$driver getName]) [list [expr {[tcl::mathop::+ {*}$ys] / $count}]]
            set target_x([$driver getName]) [list [expr {[tcl::mathop::+ {*}$xs] / $count}]]
        }
    }
}

# PLACE
# A cell fed from several pins goes to their mean height. Each cell takes the first free sites
# in the channel row nearest that height, clear of the supply straps at both ends of the row, so
# that it is legal before the rest is placed around it.
set strap_clearance 3.5
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    foreach {pair origin} $bank_pairs {
        set channel_x0 [expr {[lindex $origin 0] + $turned_width}]
        if {$x0 > $channel_x0 && $x0 < $channel_x0 + $bank_channel} {
            set skip [expr {ceil($strap_clearance / $site_width) * $site_width}]
            lappend channel_rows [list $row [expr {double([$box yMin]) / $dbu}] \
                [expr {$x0 + $skip}] [expr {double([$box xMax]) / $dbu - $strap_clearance}]]
        }
    }
}
array set row_fill {}
foreach name [lsort [array names target_y]] {
    set inst [$block findInst $name]
    set count [llength $target_y($name)]
    set y [expr {[tcl::mathop::+ {*}$target_y($name)] / $count}]
    set x [expr {[tcl::mathop::+ {*}$target_x($name)] / $count}]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set best {}
    foreach entry $channel_rows {
        lassign $entry row row_y row_x0 row_x1
        if {abs($row_x0 + ($row_x1 - $row_x0) / 2.0 - $x) > $bank_channel} {
            continue
        }
        set key [$row getName]
        set fill [expr {[info exists row_fill($key)] ? $row_fill($key) : $row_x0}]
        set fill [expr {$row_x0 + ceil(($fill - $row_x0) / $site_width - 1e-6) * $site_width}]
        if {$fill + $width > $row_x1} {
            continue
        }
        set distance [expr {abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row $row_y $fill]
        }
    }
    if {![llength $best]} {
        error "no room for $name in the pair channel near y $y"
    }
    lassign $best distance row row_y fill
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($fill * $dbu)}] [expr {round($row_y * $dbu)}]
    set row_fill([$row getName]) [expr {$fill + $width}]
    lappend held_cells $inst
}
puts "bank read logic: [llength $held_cells] cells put into the pair channels"
