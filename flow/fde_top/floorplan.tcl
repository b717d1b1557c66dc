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

# NOTCH
# The die outline already leaves the notch out. The blockages make sure that no later step
# puts a cell, a strap or a wire there. The routing blockages stop short of the notch edges,
# so that the lane pins on those edges keep their spacing to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch {expr {round($value * $dbu)}}] x0 y0 x1 y1
set clearance [expr {round($notch_clearance * $dbu)}]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $clearance}] [expr {$x1 - $clearance}] $y1
    }
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# PARTITIONS
foreach {name place} $partition_places {
    lassign $place x y orient
    if {[$block findInst $name] eq "NULL"} {
        error "partition instance $name is missing"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# DELAY MEMORY BANKS
array set bank {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        if {![regexp $bank_index_pattern [$inst getName] -> index]} {
            error "no bank number in [$inst getName]"
        }
        set bank($index) [$inst getName]
    }
}
if {[array size bank] != 8} {
    error "expected 8 instances of $bank_master, found [array size bank]"
}
set turned_width [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
foreach {pair origin} $bank_pairs {
    lassign $pair west east
    lassign $origin x y
    place_macro -macro_name $bank($west) -location [list $x $y] -orientation R90 -exact
    set x [expr {$x + $turned_width + $bank_channel}]
    place_macro -macro_name $bank($east) -location [list $x $y] -orientation MXR90 -exact
}

# ROWS
# The floorplan lays rows over the bounding box, so the part of each row inside the notch is
# taken off before the rows are cut around the macros.
set core_xs [lmap {x y} $core_area {set x}]
foreach {x y} $core_area {
    if {$x > [tcl::mathfunc::min {*}$core_xs] && $x < [tcl::mathfunc::max {*}$core_xs]} {
        set notch_east_core [expr {round($x * $dbu)}]
        set notch_south_core [expr {round($y * $dbu)}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $notch_south_core || [$box xMin] >= $notch_east_core} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($row_end - $notch_east_core) / [$site getWidth]}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $notch_east_core [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
}
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# CHANNELS
# Rows are cut out of every lane and routing channel, so that only wires go there.
foreach channel [concat $lane_channels $routing_channels] {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] cx0 cy0 cx1 cy1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_start [$box xMin]
        set row_end [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($cx0 - $row_start) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_start $row_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_start [expr {$row_start + int(ceil(double($cx1 - $row_start) / $site_width)) * $site_width}]
        set east_sites [expr {($row_end - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

# LANE BUFFER KEEPOUTS
foreach keepout $lane_buffer_keepouts {
    odb::dbBlockage_create $block {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# SOFT KEEPOUTS
# Rows kept for the lane and hold buffers are left out of global placement, which would
# otherwise spread the top's logic into them, far from the partitions' core pins.
if {[info exists soft_keepouts]} {
    foreach keepout $soft_keepouts {
        [odb::dbBlockage_create $block {*}[lmap value $keepout {expr {round($value * $dbu)}}]] setSoft
    }
}

# PAIR CHANNELS
# Soft blockages keep global placement out of the pair channels, which are left to the bank
# read logic that is put there on purpose, to legalization and to the repairs.
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
foreach {pair origin} $bank_pairs {
    lassign $origin x y
    set x0 [expr {round(($x + $turned_width + [lindex $macro_halo 0]) * $dbu)}]
    set x1 [expr {round(($x + $turned_width + $bank_channel - [lindex $macro_halo 0]) * $dbu)}]
    [odb::dbBlockage_create $block $x0 [expr {round($y * $dbu)}] $x1 [expr {round(($y + $bank_height) * $dbu)}]] setSoft
}

# PINS
source $flow_dir/$level/pins.tcl

# SCAN FLOPS
source $flow_dir/scan_replace.tcl

checkpoint 1_floorplan
