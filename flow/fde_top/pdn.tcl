source [file join [file dirname [info script]] .. common.tcl]

resume 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL2 PHASE
# Over the mirrored partitions the TopMetal2 straps must lie on the partitions' TopMetal1 supply
# pins, so the strap offset is taken from the full-length VDD pins of the first mirrored
# partition. Shorter pins beside its SRAMs are left out.
lassign $strap_topmetal2 topmetal2_width topmetal2_pitch
set vdd_centers {}
foreach {name place} $partition_places {
    if {[lindex $place 2] ne "MYR90"} {
        continue
    }
    foreach pair [[[$block findInst $name] findITerm VDD] getGeometries] {
        lassign $pair layer box
        if {[$layer getName] eq "TopMetal1" && [$box dx] > [$box dy]} {
            lappend vdd_pins [list [$box dx] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    break
}
if {[info exists vdd_pins]} {
    set longest [lindex [lsort -integer -decreasing -index 0 $vdd_pins] 0 0]
    foreach pin $vdd_pins {
        if {[lindex $pin 0] == $longest} {
            lappend vdd_centers [lindex $pin 1]
        }
    }
}
if {![llength $vdd_centers]} {
    error "no horizontal TopMetal1 VDD pin found on a mirrored partition"
}
set core_south [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set topmetal2_offset [expr {fmod([tcl::mathfunc::min {*}$vdd_centers] - $core_south, $topmetal2_pitch)}]
puts "TopMetal2 offset [format %.3f $topmetal2_offset] from the core's south edge"

# CORE GRID
# The TopMetal2 straps run out to the die edges, where the chip's grid feeds them.
lassign $strap_topmetal1 topmetal1_width topmetal1_pitch
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -spacing [expr {$topmetal2_pitch / 2.0 - $topmetal2_width}] -offset $topmetal2_offset -starts_with POWER \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# The turned banks' Metal4 supply pins run east-west, under the TopMetal1 straps.
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# PARTITION GRID
define_pdn_grid -name partitions -macro -cells $partitions -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# SUPPLY PINS
# Pins only at the strap ends on the outer west and east edges, never in the notch.
set die [$block getDieArea]
set west [$die xMin]
set east [$die xMax]
set length [expr {round($feed_length * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            foreach {edge start end} [list $west $west [expr {$west + $length}] $east [expr {$east - $length}] $east] {
                if {($edge == $west && [$wire xMin] == $west) || ($edge == $east && [$wire xMax] == $east)} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin [$wire getTechLayer] $start [$wire yMin] $end [$wire yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    puts "$net_name: $feeds supply pins"
}

check_power_grid -net VDD
check_power_grid -net VSS
checkpoint 2_pdn
