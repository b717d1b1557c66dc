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

# The SRAMs stand on the die's south edge, so the core starts there. The row beside them on that
# edge is taken out, because its rail and the strap vias on it would reach out of the die.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] <= [$core yMin]} {
        odb::dbRow_destroy $row
    }
}

# PINS
source $flow_dir/$level/pins.tcl

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

checkpoint 1_floorplan
