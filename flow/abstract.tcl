source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $out/$stage.odb
read_libraries $corner
read_sdc $views/views.sdc
source $rc_script
estimate_parasitics -placement

# VIEWS
if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# RESERVED ROUTING
# Areas that the partition keeps free on a layer are cut out of that layer's blockage. The
# supply straps above them keep a blockage as wide as the strap, for the via stacks under them.
if {[info exists ::env(WRITE_LEF)] && [info exists reserved_routing]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set channel [open $views/$level.lef]
    set text [read $channel]
    close $channel
    foreach {layer_name x0 y0 x1 y1} $reserved_routing {
        set rects [list [list 0 0 $x0 $height] [list $x1 0 $width $height] \
            [list $x0 0 $x1 $y0] [list $x0 $y1 $x1 $height]]
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                        continue
                    }
                    set wx0 [expr {[$wire xMin] / double($dbu)}]
                    set wx1 [expr {[$wire xMax] / double($dbu)}]
                    if {$wx1 > $x0 && $wx0 < $x1} {
                        lappend rects [list $wx0 $y0 $wx1 $y1]
                    }
                }
            }
        }
        set cut [join [lmap rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
            format {RECT  %g %g %g %g ;} $rx0 $ry0 $rx1 $ry1
        }] "\n     "]
        set whole [format {LAYER %s ;
     RECT  0 0 %g %g ;} $layer_name $width $height]
        set index [string first $whole $text]
        if {$index < 0} {
            error "no blockage of $layer_name over the whole box in $views/$level.lef"
        }
        set text [string replace $text $index [expr {$index + [string length $whole] - 1}] \
            "LAYER $layer_name ;\n     $cut"]
        puts "reserved routing: $layer_name cut out at $x0 $y0 $x1 $y1, [expr {[llength $rects] - 4}] strap blockages"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel $text
    close $channel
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
if {![info exists ::env(LEF_ONLY)]} {
    write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
}
