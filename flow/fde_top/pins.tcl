set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
lassign $notch notch_west notch_south notch_east notch_north
set placed {}

# The router takes the notch for an obstruction, so pins on its edges keep the metal spacing
# from it, and stand half a pin length further in.
set inset [expr {[lindex $pin_size 1] / 2.0 + $notch_pin_setback}]
set below_notch [expr {$notch_south - $inset}]
set beside_notch [expr {$notch_east + $inset}]

# SERDES LANES
# Each lane pin faces its partition pin across the setback, on the notch edge that the
# partition turns to it. Lane pins of the mirrored partitions come out in mirrored order.
set lane_pins {}
foreach name $signal_ports {
    regexp {^([^\[]+)(\[[0-9]+\])?$} $name -> base bit
    foreach {pattern pin} $lane_ports {
        if {![regexp "^$pattern\$" $base -> lane]} {
            continue
        }
        set iterm [[$block findInst u_link$lane] findITerm $pin$bit]
        if {$iterm eq "NULL"} {
            error "no partition pin u_link$lane/$pin$bit for $name"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend lane_pins $lane [list $name $x $y]
    }
}
# A shifted lane is packed at its own pitch from the given end, in the order of the partition pins.
dict for {lane pins} $lane_pins {
    if {[dict exists $lane_shift $lane]} {
        lassign [dict get $lane_shift $lane] end value pitch
        set packed {}
        switch $end {
            west {
                foreach pin [lsort -real -increasing -index 1 $pins] {
                    lappend packed [lreplace $pin 1 1 [expr {$value + [llength $packed] * $pitch}]]
                }
            }
            north {
                foreach pin [lsort -real -decreasing -index 2 $pins] {
                    lappend packed [lreplace $pin 2 2 [expr {$value - [llength $packed] * $pitch}]]
                }
            }
        }
        set pins $packed
    }
    foreach pin $pins {
        lassign $pin name x y
        if {$x < $notch_east} {
            place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $below_notch] \
                -pin_size $pin_size -placed_status
        } else {
            place_pin -pin_name $name -layer $horizontal_pin_layer -location [list $beside_notch $y] \
                -pin_size [lreverse $pin_size] -placed_status
        }
        lappend placed $name
    }
}

# NOTCH CORNER
# The shared transmit clock enters where both legs are nearest.
place_pin -pin_name $notch_corner_port -layer $horizontal_pin_layer \
    -location [list $beside_notch [expr {$notch_south + 10.0}]] -pin_size [lreverse $pin_size] -placed_status
lappend placed $notch_corner_port

# EAST EDGE
set die [$block getDieArea]
set x [expr {double([$die xMax]) / $dbu}]
foreach {patterns center} $east_pin_groups {
    set east_ports [ports_in_order $patterns [lmap name $signal_ports {if {$name in $placed} continue; set name}]]
    set y [expr {$center - [llength $east_ports] * $east_pin_pitch / 2.0}]
    foreach name $east_ports {
        place_pin -pin_name $name -layer $horizontal_pin_layer -location [list $x $y] \
            -pin_size [lreverse $pin_size] -force_to_die_boundary -placed_status
        set y [expr {$y + $east_pin_pitch}]
        lappend placed $name
    }
}

# SOUTH EDGE
set rest {}
foreach name $signal_ports {
    if {$name ni $placed} {
        lappend rest $name
    }
}
set x $south_pin_start
set y [expr {double([$die yMin]) / $dbu}]
foreach name [ports_in_order [concat $south_pin_order *] $rest] {
    place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $y] \
        -pin_size $pin_size -force_to_die_boundary -placed_status
    set x [expr {$x + $south_pin_pitch}]
}
