source [file join [file dirname [info script]] .. common.tcl]

read_abstracts
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $rc_script

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $flow_dir/tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAMS
# Both sit side by side on the south edge of the core, in the order of their instance names.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
    error "expected 2 instances of $sram_master, found [llength $srams]"
}
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMin]) / $dbu}]
foreach name $srams {
    place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient
    set box [[$block findInst $name] getBBox]
    set x [expr {double([$box xMax]) / $dbu + $sram_gap}]
}

# ROWS
# Rows under the SRAMs and their halos are cut, so that no cell is placed there.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# The row along the north side stops short of the SerDes pins. Their Metal4 shapes at the die
# edge met the via stacks from its rails to the straps (four router violations in r15).
set serdes_count 0
foreach bterm [$block getBTerms] {
    foreach pattern $serdes_order {
        if {[string match $pattern* [$bterm getName]]} {
            incr serdes_count
            break
        }
    }
}
set die [$block getDieArea]
set gap_west [expr {round(([$die xMin] / double($dbu) + $serdes_pin_start - $serdes_row_clearance) * $dbu)}]
set gap_east [expr {round(([$die xMin] / double($dbu) + $serdes_pin_start \
    + ($serdes_count - 1) * $serdes_pin_pitch + $serdes_row_clearance) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [$core yMax] || [$box xMax] <= $gap_west || [$box xMin] >= $gap_east} {
        continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] x0 y0
    set x1 [$box xMax]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_west - $x0) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x0 + (($gap_east - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x1 - $east_x) / $step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east_sites $step
    }
}

# PINS
source $flow_dir/$level/pins.tcl

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

checkpoint 1_floorplan
