# The partition's abstract carries no antenna areas, so the checker cannot see a net that crosses
# its edge whole. Each such net gets a diode of its own at the crossing: at a partition's input
# ports, and at the top beside each partition input pin and each gate that a partition drives.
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
    # PARTITION PINS AT THE TOP
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                add_edge_diode $net {*}[box_center [$iterm getBBox]]
                continue
            }
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    add_edge_diode $net {*}[$gate getLocation]
                }
            }
        }
    }
}
puts "edge diodes: $edge_diode_count"
