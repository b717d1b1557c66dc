set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

# SERDES SIDE
# West part of the north side, in lane and bit order from west to east.
set serdes_ports [ports_in_order $serdes_order $signal_ports]
set die [$block getDieArea]
set x [expr {double([$die xMin]) / $dbu + $serdes_pin_start}]
set y [expr {double([$die yMax]) / $dbu}]
foreach name $serdes_ports {
    place_pin -pin_name $name -layer $serdes_pin_layer -location [list $x $y] \
        -pin_size $pin_size -force_to_die_boundary -placed_status
    set x [expr {$x + $serdes_pin_pitch}]
}

# CORE SIDE
# Every other port goes to the south part of the east side, alternating between two layers.
set others {}
foreach name $signal_ports {
    if {$name ni $serdes_ports} {
        lappend others $name
    }
}
# A trial may split the core-side ports into groups, each packed upwards from its own height.
if {![info exists core_pin_groups]} {
    set core_pin_groups [list [concat $core_pin_order *] $core_pin_start $core_pin_pitch]
}
set x [expr {double([$die xMax]) / $dbu}]
set index 0
foreach {patterns start pitch} $core_pin_groups {
    set group [ports_in_order $patterns $others]
    set y [expr {double([$die yMin]) / $dbu + $start}]
    foreach name $group {
        set layer [lindex $core_pin_layers [expr {$index % [llength $core_pin_layers]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [lreverse $pin_size] -force_to_die_boundary -placed_status
        set y [expr {$y + $pitch}]
        incr index
    }
    set others [lmap name $others {if {$name in $group} continue; set name}]
}
if {[llength $others]} {
    error "core-side ports in no group: [lrange $others 0 9]"
}
