# The partition's abstract carries no antenna areas, so the checker cannot see a net that crosses
# its edge whole. Each such net gets a diode of its own at the crossing. In a partition it sits at
# each input port and protects the gates behind it. At the top it stands in for the partition's
# output driver, one beside each partition output pin that drives a top gate. Top nets into
# partition inputs need none there, because the partition's own diode is at the far end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]

proc add_edge_diode {net x y} {
    global block diode_master core edge_diode_count
    set name "edge_diode_$edge_diode_count"
    incr edge_diode_count
    set inst [odb::dbInst_create $block $diode_master $name]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode_master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$diode_master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edge_diode_count 0
if {![llength $partitions]} {
    # PARTITION INPUTS
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        add_edge_diode $net {*}[box_center [$bterm getBBox]]
    }
} else {
    # FREE SITES
    # The top's diodes are put on free sites here, because the legalizer that follows would
    # otherwise spread its own repairs over the placed bank logic. Each row keeps the sorted
    # starts and ends of the cells in it.
    array set row_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach key [array names row_cells] {
        set row_cells($key) [lsort -integer -index 0 $row_cells($key)]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }

    # A site farther than reach (in database units, as x distance plus y distance) is refused.
    proc place_on_free_site {inst x y {reach ""}} {
        global rows row_cells search_y
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach entry $rows {
            lassign $entry row_y row_x0 row_x1 site orient
            set dy [expr {abs($row_y - $y)}]
            if {$dy > $search_y || $row_x1 - $row_x0 < $width} {
                continue
            }
            set cells [expr {[info exists row_cells($row_y)] ? $row_cells($row_y) : {}}]
            set gaps {}
            set low $row_x0
            foreach cell $cells {
                lassign $cell cell_x0 cell_x1
                if {$cell_x1 <= $row_x0 || $cell_x0 >= $row_x1} {
                    continue
                }
                lappend gaps $low $cell_x0
                set low [expr {max($low, $cell_x1)}]
            }
            lappend gaps $low $row_x1
            foreach {gap_x0 gap_x1} $gaps {
                set gap_x0 [expr {$row_x0 + (($gap_x0 - $row_x0 + $site - 1) / $site) * $site}]
                if {$gap_x1 - $gap_x0 < $width} {
                    continue
                }
                set spot [expr {min(max($x, $gap_x0), $gap_x1 - $width)}]
                set spot [expr {$row_x0 + (($spot - $row_x0) / $site) * $site}]
                if {$spot < $gap_x0} {
                    set spot [expr {$spot + $site}]
                }
                if {$spot + $width > $gap_x1} {
                    continue
                }
                set cost [expr {abs($spot - $x) + $dy}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $spot $row_y $orient]
                }
            }
        }
        if {![llength $best] || ($reach ne "" && [lindex $best 0] > $reach)} {
            return 0
        }
        lassign $best cost spot row_y orient
        $inst setOrient $orient
        $inst setLocation $spot $row_y
        $inst setPlacementStatus PLACED
        lappend row_cells($row_y) [list $spot [expr {$spot + $width}]]
        set row_cells($row_y) [lsort -integer -index 0 $row_cells($row_y)]
        return 1
    }

    # PARTITION OUTPUTS AT THE TOP
    # The diode goes just outside the partition's halo, level with the pin. Where no row lies
    # within 40 um of that spot, as along the lane channels, it goes beside the top gate on the
    # net nearest the pin, which it protects directly. A free site on a far row would draw the
    # net out to the diode and back. In r16 the diodes of the lane-0 and lane-3 transmit nets
    # stood up to 1.1 mm from their pins, a lane-0 net ran 2.4 to 3.8 mm where 1.3 mm would do,
    # and sign-off read 3.03 ns of slew at its port buffer.
    lassign [lmap value $macro_halo {expr {round($value * $dbu)}}] halo_x halo_y
    set pin_reach [expr {round(40.0 * $dbu)}]
    set gate_diodes 0
    set far_diodes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [lsearch -exact $partitions [[$inst getMaster] getName]] < 0} {
            continue
        }
        set edge [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
                continue
            }
            lassign [box_center [$iterm getBBox]] pin_x pin_y
            set nearest {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [box_center [$load getBBox]] load_x load_y
                    set distance [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
                    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $load_x $load_y]
                    }
                }
            }
            if {![llength $nearest]} {
                continue
            }
            set x $pin_x
            set y $pin_y
            set distances [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
                [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
            set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
            switch $side {
                0 {set x [expr {[$edge xMin] - $halo_x - [$diode_master getWidth]}]}
                1 {set x [expr {[$edge xMax] + $halo_x}]}
                2 {set y [expr {[$edge yMin] - $halo_y - [$diode_master getHeight]}]}
                3 {set y [expr {[$edge yMax] + $halo_y}]}
            }
            add_edge_diode $net $x $y
            set diode [$block findInst "edge_diode_[expr {$edge_diode_count - 1}]"]
            set search_y $pin_reach
            set found [place_on_free_site $diode $x $y $pin_reach]
            if {!$found} {
                incr gate_diodes
                lassign $nearest distance x y
                set found [place_on_free_site $diode $x $y $pin_reach]
            }
            if {!$found} {
                incr far_diodes
            }
            while {!$found && $search_y < [$core dy]} {
                set search_y [expr {$search_y * 4}]
                set found [place_on_free_site $diode $x $y]
            }
        }
    }
    puts "edge diodes beside the nearest top gate, with no row near their pin: $gate_diodes"
    puts "edge diodes placed beyond 40 um from both their pin and that gate: $far_diodes"
}
puts "edge diodes: $edge_diode_count"
