set passed 0
set failed 0
set waived 0

# A known miss is listed in signoff/pending under floorplan-LEVEL-ITEM, and is then reported
# without failing the check. A listed item that passes fails, so that the list stays current.
# PENDING can name another list, or none with /dev/null.
set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set pending {}
set pending_file $root/signoff/pending
if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    while {[gets $channel line] >= 0} {
        lappend pending [lindex [split [string trim $line]] 0]
    }
    close $channel
}
proc result {item ok detail} {
    global passed failed waived pending level
    set listed [expr {"floorplan-$level-$item" in $pending}]
    if {$ok && !$listed} {
        puts "PASS $item: $detail"
        incr passed
    } elseif {$ok} {
        puts "FAIL $item: passes but is listed in signoff/pending: $detail"
        incr failed
    } elseif {$listed} {
        puts "PENDING $item: $detail"
        incr waived
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}
proc finish {} {
    global passed failed waived
    if {$waived} {
        puts "$waived listed in signoff/pending"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# INPUTS
# Anything that cannot be read fails the check at once.
set flow_dir $root/flow
set settings_file $flow_dir/$level/settings.tcl
if {[info exists ::env(SETTINGS)]} {
    set settings_file $::env(SETTINGS)
}
if {[catch {source $settings_file} message]} {
    result settings 0 "cannot read $settings_file: $message"
    finish
}
if {[info exists ::env(TRIAL_SETTINGS)] && [catch {source $::env(TRIAL_SETTINGS)} message]} {
    result settings 0 "cannot read $::env(TRIAL_SETTINGS): $message"
    finish
}
set limits_file $root/signoff/$level.limits.toml
if {[catch {open $limits_file} channel]} {
    result limits 0 "cannot read $limits_file"
    finish
}
array set routing_limit {}
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
        set routing_limit($key) $value
    }
}
close $channel
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set lefs [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef]
foreach memory $memories {
    lappend lefs $kit/sg13g2_sram/lef/$memory.lef
}
foreach partition $partitions {
    lappend lefs $::env(PARTITION_VIEWS)/$partition.lef
}
foreach lef $lefs {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
        result views 0 "cannot read $lef"
        finish
    }
}
if {![file readable $::env(DEF)] || [catch {read_def $::env(DEF)} message]} {
    result layout 0 "cannot read $::env(DEF)"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    result layout 0 "$::env(DEF) does not hold $level"
    finish
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# GEOMETRY
# Boxes are {x0 y0 x1 y1} in microns.
proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc grow {box x y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}
proc inside_polygon {x y points} {
    set inside 0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set xi [lindex $points [expr {2 * $i}]]
        set yi [lindex $points [expr {2 * $i + 1}]]
        set xj [lindex $points [expr {2 * $j}]]
        set yj [lindex $points [expr {2 * $j + 1}]]
        if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}
proc polygon_of {area} {
    if {[llength $area] == 4} {
        lassign $area x0 y0 x1 y1
        return [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
    }
    return $area
}
set core_polygon [polygon_of $core_area]
set die_polygon [polygon_of $die_area]

# OUTLINE
set xs [lmap {x y} $die_polygon {set x}]
set ys [lmap {x y} $die_polygon {set y}]
set expected [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set actual [box_of [$block getDieArea]]
set same 1
foreach a $actual e $expected {
    if {abs($a - $e) > 0.01} {
        set same 0
    }
}
result outline $same "die $actual, settings $expected"

# INSTANCES
set macros {}
set cells {}
set excluded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
              || [$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        lappend cells $inst
    }
}
lassign $macro_halo halo_x halo_y
set halo_boxes {}
foreach macro $macros {
    lappend halo_boxes [grow [box_of [$macro getBBox]] $halo_x $halo_y]
}
set keep_outs $halo_boxes
if {[info exists notch]} {
    lappend keep_outs $notch
}

# UTILIZATION
# Cell area over the area of the rows. The floorplan lays rows only where standard cells may go,
# so an area without rows is a routing channel. Fill, decap and tap cells do not count.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    lassign $box x0 y0 x1 y1
    lappend rows $box
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$row_area <= 0} {
    result utilization 0 "no rows"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    lassign $utilization_band low high
    result utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% (%.0f um2 of cells on %.0f um2 of rows), band %.1f to %.1f%%, target %.1f%%" \
            $utilization $cell_area $row_area $low $high $utilization_target]
}

# CHANNELS
# Every area without rows inside the core must be a macro with its halo or a channel that the
# settings declare, and no row may lie in a declared channel.
set channels {}
foreach name {lane_channels routing_channels} {
    if {[info exists $name]} {
        set channels [concat $channels [set $name]]
    }
}
set in_channels 0
foreach box $rows {
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            incr in_channels
            break
        }
    }
}
result channels [expr {$in_channels == 0}] "[llength $channels] channels, $in_channels rows in them"

# Area of a union of boxes inside a polygon, summed over the grid that their edges make.
proc covered_area {boxes polygon} {
    set xs [lmap {x y} $polygon {set x}]
    set ys [lmap {x y} $polygon {set y}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            if {![inside_polygon $x $y $polygon]} {
                continue
            }
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# OUTLINE AREA
# The L is held to its allotment and to the outline that the target utilization gives: macros
# with their halos, declared channels, the edge margins and rows for the cells at the target.
# Area without rows that is none of these is waste, and counts against the L. The notch is
# held to its share of the bounding box.
if {[info exists notch]} {
    set die_l_area [covered_area [list $expected] $die_polygon]
    set core_l_area [covered_area [list $expected] $core_polygon]
    set margins [expr {$die_l_area - $core_l_area}]
    set blocked [covered_area [concat $halo_boxes $channels] $core_polygon]
    # The strips that the row grid leaves beside a halo, less than a row high, count with the
    # macro.
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set grown {}
    foreach box $halo_boxes {
        lappend grown [grow $box 0.0 $row_height]
    }
    set sliver 0.0
    foreach box $rows {
        foreach other $grown {
            lassign $box x0 y0 x1 y1
            lassign $other ox0 oy0 ox1 oy1
            set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
            set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
            if {$dx > 0 && $dy > 0} {
                set sliver [expr {$sliver - $dx * $dy}]
            }
        }
    }
    set sliver [expr {$sliver + [covered_area [concat $grown $channels] $core_polygon] - $blocked}]
    set blocked [expr {$blocked + $sliver}]
    set waste [expr {$core_l_area - $blocked - $row_area}]
    set target_outline [expr {$blocked + $margins + $cell_area * 100.0 / $utilization_target}]
    set limit [expr {min($target_outline, $outline_area_limit)}]
    result l_area [expr {$die_l_area <= $limit}] \
        [format "L %.3f mm2, limit %.3f mm2 (allotment %.3f, at %.1f%%: %.3f with macros and halos %.3f, channels %.3f, margins %.3f, waste %.3f)" \
            [expr {$die_l_area / 1e6}] [expr {$limit / 1e6}] [expr {$outline_area_limit / 1e6}] $utilization_target \
            [expr {$target_outline / 1e6}] [expr {[covered_area $halo_boxes $core_polygon] / 1e6}] \
            [expr {($blocked - [covered_area $halo_boxes $core_polygon]) / 1e6}] [expr {$margins / 1e6}] [expr {$waste / 1e6}]]
    lassign $expected bx0 by0 bx1 by1
    set box_area [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    set share [expr {100.0 * ($box_area - $die_l_area) / $box_area}]
    lassign $notch_band low high
    result notch_share [expr {$share >= $low && $share <= $high}] \
        [format "notch %.1f%% of the %.3f mm2 box, band %.1f to %.1f%%" $share [expr {$box_area / 1e6}] $low $high]
}

# KEEP-OUTS
set intruders {}
foreach inst $cells {
    set box [box_of [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in halos or the notch [lrange $intruders 0 4]"
set misplaced {}
foreach macro $macros {
    set box [box_of [$macro getBBox]]
    lassign $box x0 y0 x1 y1
    foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
        set nudge_x [expr {$x == $x0 ? 1e-3 : -1e-3}]
        set nudge_y [expr {$y == $y0 ? 1e-3 : -1e-3}]
        if {![inside_polygon [expr {$x + $nudge_x}] [expr {$y + $nudge_y}] $die_polygon]} {
            lappend misplaced "[$macro getName] outside the die"
            break
        }
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $box [box_of [$other getBBox]]]} {
            lappend misplaced "[$macro getName] overlaps [$other getName]"
        }
    }
    if {![$macro isPlaced]} {
        lappend misplaced "[$macro getName] is not placed"
    }
}
result macro_placement [expr {[llength $misplaced] == 0}] \
    "[llength $macros] macros [lrange $misplaced 0 3]"

# NOTCH
if {[info exists notch]} {
    lassign $notch nx0 ny0 nx1 ny1
    set inner [list [expr {$nx0 + 0.01}] [expr {$ny0 + 0.01}] [expr {$nx1 - 0.01}] [expr {$ny1 - 0.01}]]
    set found {}
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $inner]} {
            lappend found "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[overlaps [box_of [$inst getBBox]] $inner]} {
            lappend found "instance [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[overlaps [box_of $pin_box] $inner]} {
                    lappend found "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[overlaps [box_of $wire] $inner]} {
                    lappend found "[$net getName] supply wire"
                    break
                }
            }
        }
    }

    # Routed signal wires are read from the DEF, point by point.
    set def_file [expr {[info exists ::env(ROUTED_DEF)] ? $::env(ROUTED_DEF) : $::env(DEF)}]
    if {[catch {open $def_file} channel]} {
        lappend found "cannot read $def_file"
    } else {
        lassign [lmap value $inner {expr {$value * $dbu}}] ix0 iy0 ix1 iy1
        set in_nets 0
        set net_name ""
        set x 0
        set y 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*NETS\s} $line]} {
                set in_nets 1
            } elseif {[regexp {^\s*END NETS} $line]} {
                set in_nets 0
            } elseif {$in_nets} {
                regexp {^\s*-\s+(\S+)} $line -> net_name
                foreach {-> point_x point_y} [regexp -all -inline {\(\s*([-0-9*]+)\s+([-0-9*]+)} $line] {
                    if {$point_x ne "*"} {
                        set x $point_x
                    }
                    if {$point_y ne "*"} {
                        set y $point_y
                    }
                    if {$x > $ix0 && $x < $ix1 && $y > $iy0 && $y < $iy1} {
                        lappend found "$net_name wire"
                        break
                    }
                }
            }
        }
        close $channel
    }
    result notch [expr {[llength $found] == 0}] "[llength $found] objects [lrange $found 0 4]"
}

# PIN SIDES
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
proc pin_center {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            lappend boxes [box_of $pin_box]
        }
    }
    if {![llength $boxes]} {
        return {}
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [lindex $boxes 0]]
}
proc on_edge {box edge value {setback 0.0}} {
    lassign $box x0 y0 x1 y1
    set tolerance [expr {$setback + 0.01}]
    switch $edge {
        north {return [expr {$y1 <= $value && $value - $y1 < $tolerance}]}
        south {return [expr {$y0 >= $value && $y0 - $value < $tolerance}]}
        east {return [expr {$x1 <= $value && $value - $x1 < $tolerance}]}
        west {return [expr {$x0 >= $value && $x0 - $value < $tolerance}]}
    }
}
proc port_base {name} {
    regsub {\[[0-9]+\]$} $name {} base
    return $base
}
set wrong {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base [port_base $name]
    set center [pin_center $bterm]
    if {![llength $center]} {
        lappend unplaced $name
        continue
    }
    lassign $center x y box
    incr counted
    if {$level eq "fde_link"} {
        set serdes 0
        foreach pattern $serdes_order {
            if {[string match $pattern $base]} {
                set serdes 1
            }
        }
        if {$serdes} {
            set ok [expr {[on_edge $box north $die_y1] && $x < ($die_x0 + $die_x1) / 2.0}]
            set side "west half of the north side"
        } else {
            set ok [expr {[on_edge $box east $die_x1] && $y < ($die_y0 + $die_y1) / 2.0}]
            set side "south half of the east side"
        }
    } else {
        lassign $notch nx0 ny0 nx1 ny1
        set lane 0
        foreach {pattern pin} $lane_ports {
            if {[regexp "^$pattern\$" $base]} {
                set lane 1
            }
        }
        if {$lane || $name eq $notch_corner_port} {
            set ok [expr {([on_edge $box north $ny0 $notch_pin_setback] && $x <= $nx1)
                          || ([on_edge $box west $nx1 $notch_pin_setback] && $y >= $ny0)}]
            set side "a notch edge"
        } elseif {[string match dfe_* $base]} {
            set ok [on_edge $box east $die_x1]
            set side "the east edge"
        } else {
            set ok [on_edge $box south $die_y0]
            set side "the south edge"
        }
    }
    if {!$ok} {
        lappend wrong "$name not on $side"
    }
}
result pin_sides [expr {[llength $wrong] == 0 && [llength $unplaced] == 0 && $counted > 0}] \
    "$counted ports placed, [llength $unplaced] unplaced, [llength $wrong] on a wrong side [lrange $wrong 0 3]"

# MACRO ORIENTATION
# The pins of each SRAM face the logic: north in the partition, and the shared channel of each
# bank pair in the top. A mirrored partition turns its north side west and its east side south.
proc signal_pin_side {inst} {
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set sums {north 0 south 0 east 0 west 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [box_of [$iterm getBBox]]
        lassign $pin_box px0 py0 px1 py1
        set distances [list north [expr {$y1 - $py1}] south [expr {$py0 - $y0}] east [expr {$x1 - $px1}] west [expr {$px0 - $x0}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}
proc side_of_pin {inst pin} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return none
    }
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set distances [list north [expr {$y1 - $py1}] south [expr {$py0 - $y0}] east [expr {$x1 - $px1}] west [expr {$px0 - $x0}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set wrong {}
if {$level eq "fde_link"} {
    set srams {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $sram_master} {
            lappend srams $macro
        }
    }
    set core_y0 [lindex [lsort -real [lmap {x y} $core_polygon {set y}]] 0]
    foreach sram $srams {
        set side [signal_pin_side $sram]
        if {$side ne "north" || [$sram getOrient] ne $sram_orient} {
            lappend wrong "[$sram getName] [$sram getOrient] with pins $side"
        }
        if {abs([um [[$sram getBBox] yMin]] - $core_y0) > 1.0} {
            lappend wrong "[$sram getName] off the south edge"
        }
    }
    if {[llength $srams] != 2} {
        lappend wrong "[llength $srams] SRAMs"
    }
} else {
    foreach {name place} $partition_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name missing"
            continue
        }
        set orient [lindex $place 2]
        if {[$inst getOrient] ne $orient} {
            lappend wrong "$name [$inst getOrient]"
        }
        set serdes_side [side_of_pin $inst serdes_rx_data\[0\]]
        set core_side [side_of_pin $inst core_clk]
        set expected [expr {$orient eq "R0" ? {north east} : {west south}}]
        if {[list $serdes_side $core_side] ne $expected} {
            lappend wrong "$name SerDes pins $serdes_side, core pins $core_side"
        }
    }
    # The two banks of a pair face each other across their channel.
    foreach {pair origin} $bank_pairs {
        set members {}
        foreach index $pair {
            foreach macro $macros {
                if {[regexp $bank_index_pattern [$macro getName] -> number] && $number == $index} {
                    lappend members $macro
                }
            }
        }
        if {[llength $members] != 2} {
            lappend wrong "pair $pair has [llength $members] banks"
            continue
        }
        foreach macro $members other [lreverse $members] {
            lassign [box_of [$macro getBBox]] x0 y0 x1 y1
            lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$ox0 >= $x1} {
                set side east
            } elseif {$ox1 <= $x0} {
                set side west
            } elseif {$oy0 >= $y1} {
                set side north
            } else {
                set side south
            }
            if {[signal_pin_side $macro] ne $side} {
                lappend wrong "[$macro getName] pins [signal_pin_side $macro], not $side"
            }
        }
    }
}
result macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] faults [lrange $wrong 0 3]"

# SCAN CHAINS
# Each chain runs from its scan input through the flops' scan data pins to its scan output,
# within one clock domain, and does not end on a synchronizer's first stage.
# Repair may resize a scan flop, so any cell with a scan data pin counts.
proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL"}]
}
source $flow_dir/clock_roots.tcl
# Repair may have put buffers, delay cells or pairs of inverters into the chain, so these are
# followed.
proc chain_next {net scan_out_name depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out_name} {
            lappend found end
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
            lappend found $inst
        } elseif {$depth < 8 && [[$iterm getMTerm] getName] eq "A"
                  && ([string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]
                      || [string match sg13g2_inv_* $master_name])} {
            set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master_name] ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[chain_next $output $scan_out_name [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
set faults {}
set chained 0
foreach {index domain} $scan_chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend faults "chain $index has no scan ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set domains {}
    set ended 0
    while {$length <= [llength $cells]} {
        set next [chain_next $net [$scan_out getName] 0]
        if {[llength $next] != 1} {
            break
        }
        if {$next eq "end"} {
            set ended 1
            break
        }
        incr length
        set last $next
        lappend domains {*}[clock_roots [[$last findITerm CLK] getNet]]
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$ended || $length == 0} {
        lappend faults "chain $index is broken after $length flops at [expr {$last eq "" ? "its input" : [$last getName]}]"
        continue
    }
    set domains [lsort -unique $domains]
    if {$domains ne [list $domain]} {
        lappend faults "chain $index crosses domains $domains"
    }
    set data_net [[$last findITerm D] getNet]
    if {$data_net ne "NULL"} {
        set first_stage [expr {[llength [$data_net getBTerms]] > 0}]
        foreach iterm [$data_net getITerms] {
            set source [$iterm getInst]
            set master [$source getMaster]
            if {[$iterm isOutputSignal] && ([$master isBlock] || [string match sg13g2_tie* [$master getName]]
                || ([is_scan_flop $source] && [clock_roots [[$source findITerm CLK] getNet]] ne $domain))} {
                set first_stage 1
            }
        }
        if {$first_stage} {
            lappend faults "chain $index ends on a possible synchronizer stage [$last getName]"
        }
    }
    incr chained $length
}
set flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        incr flops
    }
}
result scan_chains [expr {[llength $faults] == 0 && $chained == $flops}] \
    "[expr {[llength $scan_chains] / 2}] chains hold $chained of $flops scan flops [lrange $faults 0 3]"

# ROUTING LAYERS
set faults {}
if {![info exists routing_limit(top_layer)] || ![info exists routing_limit(top_supply_layer)]} {
    lappend faults "no routing layers in $limits_file"
} else {
    if {[lindex $signal_layers end] ne $routing_limit(top_layer)} {
        lappend faults "signal layers end on [lindex $signal_layers end]"
    }
    if {[lindex $clock_layers end] ne $routing_limit(top_layer)} {
        lappend faults "clock layers end on [lindex $clock_layers end]"
    }
    set tech [[ord::get_db] getTech]
    set top_signal [[$tech findLayer $routing_limit(top_layer)] getRoutingLevel]
    set top_supply [[$tech findLayer $routing_limit(top_supply_layer)] getRoutingLevel]
    set highest_supply 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    set layer [$wire getTechLayer]
                    if {![$wire isVia] && [$layer getRoutingLevel] > $highest_supply} {
                        set highest_supply [$layer getRoutingLevel]
                    }
                }
            }
        }
    }

    # Signal wires are read from the routed DEF, whose segments name their layers.
    if {[info exists ::env(ROUTED_DEF)]} {
        if {[catch {open $::env(ROUTED_DEF)} channel]} {
            lappend faults "cannot read $::env(ROUTED_DEF)"
        } else {
            set in_nets 0
            set net_name ""
            set segments 0
            while {[gets $channel line] >= 0} {
                if {[regexp {^\s*NETS\s} $line]} {
                    set in_nets 1
                } elseif {[regexp {^\s*END NETS} $line]} {
                    set in_nets 0
                } elseif {$in_nets} {
                    regexp {^\s*-\s+(\S+)} $line -> net_name
                    foreach {-> layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
                        incr segments
                        set layer [$tech findLayer $layer_name]
                        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                            lappend faults "$net_name on $layer_name"
                        }
                    }
                }
            }
            close $channel
            if {$segments == 0} {
                lappend faults "no routed wires in $::env(ROUTED_DEF)"
            }
        }
    }
    if {$highest_supply != $top_supply} {
        lappend faults "supply grid tops out at level $highest_supply, not on $routing_limit(top_supply_layer)"
    }
}
result routing_layers [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

finish
