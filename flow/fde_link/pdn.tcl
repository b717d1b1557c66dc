source [file join [file dirname [info script]] .. common.tcl]

resume 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps alternate at half the pitch, so that the pattern is the same when the
# partition is mirrored in the top. The rails join TopMetal1 through via stacks. Metal5 straps
# over the logic would run parallel to the rails and reach none of them.
lassign $strap_topmetal1 topmetal1_width topmetal1_pitch
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# The core reaches the south edge of the die, and the straps would otherwise run half a rail
# width past it, so they are drawn to the die's edges.
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -offset $strap_topmetal1_offset -starts_with POWER \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north-south on Metal4 and are crossed by Metal5 straps.
lassign $strap_metal5 metal5_width metal5_pitch
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] -offset $strap_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RESERVED ROUTING
# A trial may keep areas of a layer free for the level above. The blockages come after the grid,
# so that its via stacks still reach every rail.
if {[info exists reserved_routing]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {layer_name x0 y0 x1 y1} $reserved_routing {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
}
checkpoint 2_pdn
