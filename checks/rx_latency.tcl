source [file join [file dirname [info script]] flat_design.tcl]

if {$mode ne "func"} {
    stop "the rx latency is counted in func mode, not $mode"
}
set report [input REPORT $root/build/reports/rx_latency.txt]
set plan_file [input PLAN $root/doc/plan.rst]
set limits_file [input LIMITS $root/signoff/fde_top.limits.toml]
set bench_dir [input BENCH_DIR ""]

# The specification's bound in periods of each clock.
set limit_cycles {rx_clk 5 core_clk 15}

# PLAN STAGES
# The stage table of the plan's "Rx latency" section, read as it stands.
if {[catch {open $plan_file} channel]} {
    stop "cannot read $plan_file"
}
set lines [split [read $channel] \n]
close $channel
set section [lsearch -exact $lines "Rx latency"]
if {$section < 0 || ![regexp {^-+$} [lindex $lines $section+1]]} {
    stop "no section Rx latency in $plan_file"
}
set steps {}
foreach line [lrange $lines $section+2 end] {
    if {[regexp {^[-=~^]+$} $line]} {
        break
    }
    if {[regexp {^(\d+)\s+(.+?)\s+(rx_clk|core_clk)\s+(\d+)\s+[0-9.]+\s*$} $line -> step stage clock cycles]} {
        dict set steps $step [list $stage $clock $cycles]
    }
}
if {[dict size $steps] == 0} {
    stop "no stage table in the Rx latency section of $plan_file"
}

# Plan steps that each traced segment stands for. The steps outside them are waits for a slot
# and the spare, which no register chain shows, so they count as the plan gives them.
set segments {
    receive  {1 5}
    crossing {6 11}
    delay    {12 15}
}
set segment_names {
    receive  "SerDes pin to receive buffer write"
    crossing "write pointer synchronizer to delay-memory write data"
    delay    "delay-memory write with its paired read, to the DFE port"
}
dict for {segment range} $segments {
    lassign $range first last
    set clocks {}
    set cycles 0
    for {set step $first} {$step <= $last} {incr step} {
        if {![dict exists $steps $step]} {
            stop "the plan has no step $step"
        }
        lappend clocks [lindex [dict get $steps $step] 1]
        incr cycles [lindex [dict get $steps $step] 2]
    }
    if {[llength [lsort -unique $clocks]] != 1} {
        stop "plan steps $first to $last are not all in one clock"
    }
    dict set plan_segment $segment [list [lindex $clocks 0] $cycles]
}

# REGISTER CHAINS
set macros {}
foreach memory $memories {
    lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $memory" *]
}
if {![llength $macros]} {
    stop "no memory macros in the netlist"
}

proc clean_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc macro_pins {cells pattern} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend found $pin
            }
        }
    }
    return $found
}

proc is_clock_gate {cell} {
    return [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]]
}

# Registers that the given pins load at the next edge. A clock gate's enable counts for the
# registers behind the gate, which load in the same edge as the gate opens.
proc next_stage {pins} {
    set found {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} {
            continue
        }
        switch -- [get_property $pin lib_pin_name] {
            D {
                lappend found $cell
            }
            GATE {
                set gated [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
                foreach clock_pin [get_fanout -from $gated -endpoints_only -flat] {
                    set register [get_cells -quiet -of_objects $clock_pin]
                    if {[llength $register] && [get_property $clock_pin lib_pin_name] eq "CLK"
                            && ![is_clock_gate $register]} {
                        lappend found $register
                    }
                }
            }
        }
    }
    return $found
}

# Walks forward stage by stage from the start pins until one of the target pins is reached.
# Returns the stages, each a dictionary of its registers by name, and the first target pin hit.
proc trace_forward {first_stage start_pins targets} {
    set wanted [dict create]
    foreach pin $targets {
        dict set wanted [get_full_name $pin] $pin
    }
    set seen [dict create]
    set stages {}
    if {[llength $first_stage]} {
        set stage [dict create]
        foreach cell $first_stage {
            dict set stage [get_full_name $cell] $cell
            dict set seen [get_full_name $cell] 1
        }
        lappend stages $stage
    }
    set pins $start_pins
    for {set depth 0} {$depth < 16} {incr depth} {
        set hits {}
        foreach pin [get_fanout -from $pins -endpoints_only -flat] {
            if {[dict exists $wanted [get_full_name $pin]]} {
                lappend hits [get_full_name $pin]
            }
        }
        if {[llength $hits]} {
            return [list $stages [dict get $wanted [lindex [lsort -dictionary $hits] 0]]]
        }
        set stage [dict create]
        foreach cell [next_stage $pins] {
            set name [get_full_name $cell]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                dict set stage $name $cell
            }
        }
        if {![dict size $stage]} {
            return {}
        }
        lappend stages $stage
        set pins [get_pins -of_objects [dict values $stage] -filter "direction == output"]
    }
    return {}
}

# The pins through which a register is loaded: its data input and the enable of its clock gate.
proc entry_pins {cell} {
    set pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    foreach driver [get_fanin -to $clock_net -only_cells -flat] {
        if {[llength $driver] && [is_clock_gate $driver]} {
            lappend pins {*}[get_pins -of_objects $driver -filter "lib_pin_name == GATE"]
        }
    }
    return $pins
}

# One register of each stage on a path to the end pin, found backwards.
proc trace_back {stages end_pin} {
    set path {}
    set pins [list $end_pin]
    for {set index [expr {[llength $stages] - 1}]} {$index >= 0} {incr index -1} {
        set stage [lindex $stages $index]
        set found ""
        foreach start [get_fanin -to $pins -startpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $start]
            if {[llength $cell] && [dict exists $stage [get_full_name $cell]]} {
                set found $cell
                break
            }
        }
        if {$found eq ""} {
            return {}
        }
        set path [linsert $path 0 $found]
        set pins [entry_pins $found]
    }
    return $path
}

proc register_name {cell} {
    regsub {(\[[0-9]+\])?(\$\S*)?$} [clean_name $cell] {} name
    return $name
}

# Follows one segment and returns its registers and the end pin reached, or an empty list.
proc segment_path {link segment first_stage start_pins targets} {
    set traced [trace_forward $first_stage $start_pins $targets]
    if {![llength $traced]} {
        result "latency-link$link-$segment" 0 "no register chain from the start to the end of the segment"
        return {}
    }
    lassign $traced stages hit
    set path [trace_back $stages $hit]
    if {[llength $path] != [llength $stages]} {
        result "latency-link$link-$segment" 0 "a stage of the chain to [clean_name $hit] cannot be traced back"
        return {}
    }
    return [list $path $hit]
}

# LINKS
set link_rows {}
set chains {}
foreach partition $partitions {
    if {![regexp {([0-9]+)$} $partition -> link]} {
        stop "cannot tell the link of $partition"
    }
    set rx_clock [get_clocks -quiet rx_clk$link]
    set core_clock [get_clocks -quiet core_clk]
    if {![llength $rx_clock] || ![llength $core_clock]} {
        stop "no clock rx_clk$link or core_clk in the constraints"
    }
    set period [dict create rx_clk [get_property $rx_clock period] core_clk [get_property $core_clock period]]
    set inside {}
    set outside {}
    foreach macro $macros {
        if {[string match $partition/* [get_full_name $macro]]} {
            lappend inside $macro
        } else {
            lappend outside $macro
        }
    }
    set counts [dict create]

    # SerDes pin to the receive buffer, whose write edge is the last receive stage.
    set buffer ""
    set found [segment_path $link receive {} [get_ports serdes_rx${link}_data*] [macro_pins $inside *_DIN*]]
    if {[llength $found]} {
        lassign $found path hit
        set buffer [get_cells -of_objects $hit]
        set names [lmap cell $path {register_name $cell}]
        lappend names "[clean_name $buffer] write"
        dict set counts receive [llength $names]
        dict lappend chains $link receive $names
    }

    # The read data of the receive buffer reaches the delay memory through registers, the first
    # of which loads once the synchronized write pointer shows the word. The pointer crosses on a
    # Gray bus, whose first stage is the first core stage.
    set first_stage {}
    foreach cell [all_registers -edge_triggered -cells] {
        set name [clean_name $cell]
        if {![string match $partition/* $name] || ![regexp {\.meta\[[0-9]+\]} $name]} {
            continue
        }
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set launch {}
        foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
            lappend launch {*}[lmap clock [get_property $start clocks] {get_name $clock}]
        }
        set capture [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {$capture eq "core_clk" && [lsort -unique $launch] eq "rx_clk$link"} {
            lappend first_stage $cell
        }
    }
    set bank ""
    if {$buffer eq ""} {
        result "latency-link$link-crossing" 0 "no receive buffer to start from"
    } elseif {![llength $first_stage]} {
        result "latency-link$link-crossing" 0 "no Gray bus from rx_clk$link to core_clk in $partition"
    } else {
        set found [segment_path $link crossing {} [macro_pins $buffer *_DOUT*] [macro_pins $outside *_DIN*]]
        if {[llength $found]} {
            lassign $found data_path hit
            set bank [get_cells -of_objects $hit]
            set start_pins [get_pins -of_objects $first_stage -filter "direction == output"]
            set found [segment_path $link crossing $first_stage $start_pins [entry_pins [lindex $data_path 0]]]
            if {[llength $found]} {
                set names [lmap cell [concat [lindex $found 0] $data_path] {register_name $cell}]
                dict set counts crossing [llength $names]
                dict lappend chains $link crossing $names
            }
        }
    }

    # The bank edge that writes the sample also reads its partner, written DELAY samples before.
    if {$bank ne ""} {
        set found [segment_path $link delay {} [macro_pins $bank *_DOUT*] [get_ports dfe_dl_iq*]]
        if {[llength $found]} {
            set names [list "[clean_name $bank] write and read"]
            lappend names {*}[lmap cell [lindex $found 0] {register_name $cell}]
            dict set counts delay [llength $names]
            dict lappend chains $link delay $names
        }
    }

    # TOTAL
    # A segment counts with the plan's cycles, or with the netlist's where it has more.
    set total [dict create rx_clk 0 core_clk 0]
    set traced [dict create rx_clk 0 core_clk 0]
    set covered {}
    dict for {segment range} $segments {
        lassign [dict get $plan_segment $segment] clock planned
        for {set step [lindex $range 0]} {$step <= [lindex $range 1]} {incr step} {
            lappend covered $step
        }
        if {![dict exists $counts $segment]} {
            continue
        }
        set netlist [dict get $counts $segment]
        dict incr traced $clock $netlist
        dict incr total $clock [expr {max($planned, $netlist)}]
        result "latency-link$link-$segment" [expr {$netlist <= $planned}] \
            "$netlist $clock stages in the netlist, $planned in the plan"
    }
    dict for {step entry} $steps {
        if {$step ni $covered} {
            dict incr total [lindex $entry 1] [lindex $entry 2]
        }
    }
    set total_ns 0.0
    set limit_ns 0.0
    set traced_ns 0.0
    foreach clock {rx_clk core_clk} {
        set total_ns [expr {$total_ns + [dict get $total $clock] * [dict get $period $clock]}]
        set traced_ns [expr {$traced_ns + [dict get $traced $clock] * [dict get $period $clock]}]
        set limit_ns [expr {$limit_ns + [dict get $limit_cycles $clock] * [dict get $period $clock]}]
    }
    set complete [expr {[dict size $counts] == [dict size $segments]}]
    set detail [format "%d rx_clk and %d core_clk cycles, %.2f ns, limit %.2f ns" \
        [dict get $total rx_clk] [dict get $total core_clk] $total_ns $limit_ns]
    if {!$complete} {
        set detail "not every segment was traced"
    }
    result "latency-link$link-total" [expr {$complete && $total_ns <= $limit_ns + 1e-6}] $detail
    lappend link_rows [list $link {*}[lmap segment [dict keys $segments] {
        expr {[dict exists $counts $segment] ? [dict get $counts $segment] : "none"}
    }] [dict get $traced rx_clk] [dict get $traced core_clk] $traced_ns \
        [dict get $total rx_clk] [dict get $total core_clk] $total_ns $limit_ns]
}

# WORKLOAD
# The testbench's workload prints its measured figure. Every bench log is searched for it.
set bench_figure ""
set bench_logs {}
if {$bench_dir eq "" || ![file isdirectory $bench_dir]} {
    result latency-bench 0 "no bench folder given or found ($bench_dir)"
} else {
    foreach log [lsort [glob -nocomplain -directory $bench_dir *.log]] {
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {[regexp -line {^FIGURE rx_latency_ns ([0-9.]+)$} $text -> value]} {
            lappend bench_logs [file tail $log]
            if {$bench_figure eq "" || $value > $bench_figure} {
                set bench_figure $value
            }
        }
    }
}
set bench_limit ""
if {![catch {open $limits_file} channel]} {
    set text [read $channel]
    close $channel
    regexp {figure\s*=\s*"bench_rx_latency_ns"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> bench_limit
}
if {$bench_limit eq ""} {
    result latency-bench 0 "no bench_rx_latency_ns goal in $limits_file"
} elseif {$bench_figure eq ""} {
    result latency-bench 0 "no FIGURE rx_latency_ns in the logs of $bench_dir"
} else {
    result latency-bench [expr {$bench_figure <= $bench_limit}] \
        "$bench_figure ns in [join $bench_logs {, }], limit $bench_limit ns"
}

# REPORT
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Rx latency from the SerDes pin to the DFE port, programmed delay and deskew fill excluded."
puts $channel "The count is the plan's stage table, checked against the register chains of the flat netlist."
puts $channel ""
puts $channel "Stages of the plan, and the segment of the netlist that each is checked against"
puts $channel ""
puts $channel [format "%-4s  %-46s  %-8s  %6s  %s" step stage clock cycles segment]
dict for {step entry} $steps {
    lassign $entry stage clock cycles
    set segment "(not traced)"
    dict for {name range} $segments {
        if {$step >= [lindex $range 0] && $step <= [lindex $range 1]} {
            set segment $name
        }
    }
    puts $channel [format "%-4s  %-46s  %-8s  %6s  %s" $step $stage $clock $cycles $segment]
}
puts $channel ""
puts $channel "Register stages per segment, plan against netlist"
puts $channel ""
puts $channel [format "%-9s  %-8s  %-56s  %4s  %s" segment clock "from and to" plan "netlist, links 0 to 3"]
dict for {segment range} $segments {
    lassign [dict get $plan_segment $segment] clock planned
    set found [lmap row $link_rows {lindex $row [expr {1 + [lsearch [dict keys $segments] $segment]}]}]
    puts $channel [format "%-9s  %-8s  %-56s  %4d  %s" $segment $clock [dict get $segment_names $segment] \
        $planned [join $found " "]]
}
puts $channel ""
puts $channel [format "%-4s  %-15s  %12s  %-15s  %12s  %10s" link "netlist rx+core" "netlist (ns)" \
    "counted rx+core" "counted (ns)" "limit (ns)"]
foreach row $link_rows {
    lassign $row link - - - traced_rx traced_core traced_ns total_rx total_core total_ns limit_ns
    puts $channel [format "%-4s  %-15s  %12.2f  %-15s  %12.2f  %10.2f" $link "$traced_rx + $traced_core" \
        $traced_ns "$total_rx + $total_core" $total_ns $limit_ns]
}
puts $channel ""
puts $channel "The netlist figure counts register stages alone, without the waits for a slot. The counted"
puts $channel "figure takes each segment at the plan's cycles, or at the netlist's where it has more, and"
puts $channel "adds the steps that are not traced."
puts $channel ""
if {$bench_figure ne ""} {
    puts $channel "Workload measurement: $bench_figure ns (limit $bench_limit ns), from [join $bench_logs {, }]"
} else {
    puts $channel "Workload measurement: not found in $bench_dir"
}
puts $channel ""
puts $channel "Register chains"
dict for {link found} $chains {
    puts $channel ""
    puts $channel "link $link"
    foreach {segment path} $found {
        set index 0
        foreach stage $path {
            incr index
            puts $channel [format "  %-9s %2d  %s" $segment $index $stage]
        }
    }
}
close $channel
puts "report in $report"

finish
