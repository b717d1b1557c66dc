source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func" || $corner ni {slow fast}} {
    stop "the Gray-bus bounds hold in func mode at the slow and fast corners, not $mode at $corner"
}
set report [input REPORT ""]

set wrapper sync_gray
set delay_limit [input GRAY_DELAY_LIMIT 6.0]    ;# ns, launching clock pin to first stage D
set spread_limit [input GRAY_SPREAD_LIMIT 1.0]  ;# ns, between the bits of one bus
if {$delay_limit > 6.0 || $spread_limit > 1.0} {
    stop "a Gray-bus limit looser than the specification's"
}

# RTL SOURCES
# The wrapper's instances are found in the design's own file list, comments taken out.
set design_file [input DESIGN_FILE $root/designs/fde_top.json]
if {[catch {open $design_file} channel]} {
    stop "cannot read $design_file"
}
set description [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list]} {
    stop "no file list in $design_file"
}
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_list] {
    if {[catch {open $root/$name} channel]} {
        stop "cannot read $name"
    }
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    lappend sources $text
}

# MODULES AND THEIR CONSTANTS
# Integer parameters and localparams are kept by module, and the package's by the name "".
array set module_body {}
foreach text $sources {
    foreach {-> name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
        set module_body($name) $body
    }
    foreach {-> body} [regexp -all -inline {\mpackage\s+\w+\s*;(.*?)\mendpackage\M} $text] {
        append module_body() $body
    }
}
if {![info exists module_body($wrapper)]} {
    stop "the design has no module $wrapper"
}

proc constants {module} {
    global module_body
    set found {}
    foreach scope [list "" $module] {
        set pattern {\m(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,;)]+)}
        foreach {-> name value} [regexp -all -inline $pattern $module_body($scope)] {
            dict set found $name [string trim $value]
        }
    }
    return $found
}

# An expression of integers and the constants in reach, as a number, or "" if it has anything else.
proc evaluate {expression module} {
    set values [constants $module]
    for {set depth 0} {$depth < 8} {incr depth} {
        set names [regexp -all -inline {\m[A-Za-z_]\w*} $expression]
        if {![llength $names]} {
            break
        }
        foreach name $names {
            if {![dict exists $values $name]} {
                return ""
            }
            regsub -all "\\m$name\\M" $expression "([dict get $values $name])" expression
        }
    }
    if {[catch {expr "int($expression)"} value]} {
        return ""
    }
    return $value
}

# INSTANCES OF THE WRAPPER
# Each instance is kept with its parent module, its name and its width.
set default_width [evaluate [dict get [constants $wrapper] WIDTH] $wrapper]
set instances {}
foreach module [array names module_body] {
    set body $module_body($module)
    set start 0
    while {[regexp -indices -start $start "\\m$wrapper\\M\\s*(#\\s*\\()?" $body match open]} {
        set start [expr {[lindex $match 1] + 1}]
        set width $default_width
        if {[lindex $open 0] >= 0} {
            set depth 1
            set index [expr {[lindex $open 1] + 1}]
            while {$depth > 0 && $index < [string length $body]} {
                switch -- [string index $body $index] {
                    ( { incr depth }
                    ) { incr depth -1 }
                }
                incr index
            }
            set overrides [string range $body [lindex $open 1] $index]
            if {[regexp {\.WIDTH\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)} $overrides -> expression]} {
                set width [evaluate $expression $module]
            }
            set start $index
        }
        if {![regexp {^\s*(\w+)\s*\(} [string range $body $start end] -> name]} {
            continue
        }
        if {$width eq ""} {
            stop "cannot work out the width of $module.$name"
        }
        lappend instances [list $module $name $width]
    }
}

# Copies of each parent module in the design, counted over the instance tree from the top.
# An instance inside a generate loop counts once, so this is a lower bound.
proc copies {module} {
    global module_body
    if {$module eq "fde_top"} {
        return 1
    }
    set count 0
    foreach parent [array names module_body] {
        if {$parent eq "" || $parent eq $module} {
            continue
        }
        set uses [llength [regexp -all -inline "\\m$module\\M\\s*(?:#\\s*\\(|\\w+\\s*\\()" $module_body($parent)]]
        if {$uses} {
            incr count [expr {$uses * [copies $parent]}]
        }
    }
    return $count
}

if {![llength $instances]} {
    result gray-buses 0 "no instance of $wrapper in the design"
    finish
}

# FIRST STAGES IN THE NETLIST
# The netlists flatten each level's hierarchy into names such as u_dl.u_buf.u_wsync.meta[3],
# and the partitions add u_linkN/. Each bus is the set of meta flops under one prefix.
set flops [all_registers -edge_triggered -cells]
set expected 0
array set bus_bits {}
array set bus_width {}
foreach instance $instances {
    lassign $instance module name width
    incr expected [copies $module]
}
foreach cell $flops {
    set full [string map {\\ {}} [get_full_name $cell]]
    foreach instance $instances {
        lassign $instance module name width
        if {[regexp "^(.*(?:^|\[./\])$name)\\.meta\\\[(\[0-9\]+)\\\]" $full -> prefix bit]} {
            lappend bus_bits($prefix) [list $bit $cell]
            set bus_width($prefix) $width
        }
    }
}
set buses [lsort -dictionary [array names bus_bits]]
result gray-buses [expr {[llength $buses] >= $expected}] \
    "[llength $buses] buses found in the netlist for $expected instances of $wrapper in the RTL"

# DELAY AND SPREAD
# Each bit is timed from the launching flop's clock pin to the first stage's D on late arrival
# times, so the figure holds the clock-to-output, the wire and any buffers.
set header [format "%-44s %5s %10s %10s  %s" bus bits "delay (ns)" "spread (ns)" "launch to capture"]
puts $header
set rows {}
foreach bus $buses {
    set width $bus_width($bus)
    set delays {}
    set problems {}
    set launch_clocks {}
    set capture_clocks {}
    foreach entry [lsort -integer -index 0 $bus_bits($bus)] {
        lassign $entry bit cell
        set capture_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        lappend capture_clocks {*}[lmap clock [get_property $capture_pin clocks] {get_name $clock}]
        set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set starts [get_fanin -to $data -startpoints_only -flat]
        if {[llength $starts] != 1} {
            lappend problems "bit $bit has [llength $starts] start points"
            continue
        }
        set clock_pin [lindex $starts 0]
        lappend launch_clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        set launch [get_property $clock_pin arrival_max_rise]
        set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        if {$launch eq "" || $arrival eq ""} {
            lappend problems "bit $bit is not timed"
            continue
        }
        lappend delays [expr {$arrival - $launch}]
    }
    set bits [llength [lsort -unique [lmap entry $bus_bits($bus) {lindex $entry 0}]]]
    if {$bits != $width || [llength $delays] != $width} {
        lappend problems "$bits of $width bits found, [llength $delays] timed"
    }
    if {[llength $problems]} {
        result "gray-$bus" 0 [join $problems ", "]
        lappend rows [format "%-44s %5d %10s %10s  %s" $bus $width - - [join $problems ", "]]
        continue
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
    set clocks "[lsort -unique $launch_clocks] to [lsort -unique $capture_clocks]"
    set row [format "%-44s %5d %10.3f %10.3f  %s" $bus $width $worst $spread $clocks]
    puts $row
    lappend rows $row
    result "gray-$bus-delay" [expr {$worst <= $delay_limit}] [format "%.3f ns, limit %.1f ns" $worst $delay_limit]
    result "gray-$bus-spread" [expr {$spread <= $spread_limit}] [format "%.3f ns, limit %.1f ns" $spread $spread_limit]
}

# REPORT
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [format "Gray pointer buses, func mode, %s corner, limits %.1f ns delay and %.1f ns spread" \
        $corner $delay_limit $spread_limit]
    puts $channel ""
    puts $channel $header
    puts $channel [join $rows \n]
    close $channel
    puts "report in $report"
}

finish
