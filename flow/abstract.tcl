source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
set ::clock_tree_built 1
read_db $out/6_final.odb
read_libraries $corner
read_sdc $views/views.sdc
source $rc_script
estimate_parasitics -placement

# VIEWS
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# NOTCH
# The abstract blocks the whole bounding box on every layer. The notch belongs to the chip, so
# each blockage is cut into the part south of the notch and the part east of it.
if {[info exists ::env(WRITE_LEF)] && [info exists notch]} {
    lassign $notch notch_west notch_south notch_east notch_north
    set channel [open $views/$level.lef]
    set text [read $channel]
    close $channel
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set whole [format {RECT  0 0 %g %g ;} $width $height]
    set cut [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $width $notch_south $notch_east $notch_south $width $height]
    set count [regsub -all -- [string map {. \\.} $whole] $text $cut text]
    if {$count == 0} {
        error "no blockage over the whole box in $views/$level.lef"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "notch cut out of $count blockages"
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
