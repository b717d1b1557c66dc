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
lassign $strap_topmetal1 topmetal1_width topmetal1_pitch topmetal1_spacing
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set bank_master_cell [[ord::get_db] findMaster $bank_master]
set channel_west [expr {[lindex $bank_pairs 1 0] + double([$bank_master_cell getHeight]) / $dbu + [lindex $macro_halo 0]}]
set channel_west [expr {$core_west + ceil(($channel_west - $core_west) / $site_width - 1e-6) * $site_width}]
set topmetal1_offset [expr {fmod($channel_west + $strap_channel_inset - $core_west, $topmetal1_pitch)}]
puts "TopMetal1 offset [format %.3f $topmetal1_offset] from the core's west edge"
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing $topmetal1_spacing -offset $topmetal1_offset
foreach {net center} $link_straps {
    add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $topmetal1_width -pitch $topmetal1_pitch \
        -number_of_straps 1 -offset [expr {$center - $topmetal1_width / 2.0 - $core_west}]
}
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -spacing [expr {$topmetal2_pitch / 2.0 - $topmetal2_width}] -offset $topmetal2_offset -starts_with POWER \
    -extend_to_boundary

# SETBACK UNDER THE NOTCH
# The regular TopMetal2 straps start with VDD at the offset and alternate every half pitch.
# The net that has no strap within the setback gets one in the widest free part of it.
set link1_box [[$block findInst u_link1] getBBox]
set setback_south [expr {double([$link1_box yMax]) / $dbu + [lindex $macro_halo 1]}]
set setback_north [tcl::mathfunc::min {*}[lmap {x y} $core_area {expr {$y > $setback_south ? $y : 1e9}}]]
set missing {VDD VSS}
set edges [list $setback_south $setback_north]
set step [expr {$topmetal2_pitch / 2.0}]
for {set index -2} {$core_south + $topmetal2_offset + $index * $step < $setback_north} {incr index} {
    set y [expr {$core_south + $topmetal2_offset + $index * $step}]
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    if {$y + $topmetal2_width > $setback_south} {
        set missing [lsearch -all -inline -not -exact $missing $net]
        lappend edges $y [expr {$y + $topmetal2_width}]
    }
}
foreach net $missing {
    set edges [lsort -real $edges]
    set widest {0 0}
    foreach {low high} $edges {
        if {$high - $low > [lindex $widest 1] - [lindex $widest 0]} {
            set widest [list $low $high]
        }
    }
    set bottom [expr {([lindex $widest 0] + [lindex $widest 1] - $topmetal2_width) / 2.0}]
    lappend edges $bottom [expr {$bottom + $topmetal2_width}]
    puts [format "setback strap: %s from %.2f" $net $bottom]
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $topmetal2_width -pitch $topmetal2_pitch \
        -number_of_straps 1 -offset [expr {$bottom - $core_south}] -extend_to_boundary
}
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
