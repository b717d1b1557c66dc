set root [file dirname [file dirname [file normalize [info script]]]]
set checks_out $root/build/checks
if {[info exists ::env(CHECKS_OUT)] && $::env(CHECKS_OUT) ne ""} {
    set checks_out [file normalize $::env(CHECKS_OUT)]
}

# RESULTS
# A known miss is listed in signoff/pending under its item name and is then reported without
# failing the check. A listed item that passes fails, so that the list stays current.
set passed 0
set failed 0
set waived 0
set pending {}
if {[file exists $root/signoff/pending]} {
    set channel [open $root/signoff/pending]
    while {[gets $channel line] >= 0} {
        lappend pending [lindex [split [string trim $line]] 0]
    }
    close $channel
}

proc result {item ok detail} {
    global passed failed waived pending
    set listed [expr {$item in $pending}]
    if {$ok && !$listed} {
        puts "PASS $item: $detail"
        incr passed
    } elseif {$ok} {
        puts "FAIL $item: passes but is listed in signoff/pending: $detail"
        incr failed
    } elseif {$listed} {
        puts "PENDING $item: $detail"
        incr waived
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}

proc finish {} {
    global passed failed waived
    if {$waived} {
        puts "$waived listed in signoff/pending"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed + $waived == 0}]
}

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Any input that cannot be read stops the check with a failure.
proc stop {message} {
    puts "FAIL inputs: $message"
    exit 1
}

# INPUTS
set mode [input MODE func]
set corner [input CORNER slow]
set link_netlist [input LINK_NETLIST $checks_out/fde_link.v]
set top_netlist [input TOP_NETLIST $checks_out/fde_top.v]
set link_spef [input LINK_SPEF $checks_out/fde_link.spef]
set top_spef [input TOP_SPEF $checks_out/fde_top.spef]
set sdc [input SDC $root/constraints/fde_top.$mode.sdc]
set partitions {u_link0 u_link1 u_link2 u_link3}
foreach file [list $link_netlist $top_netlist $link_spef $top_spef $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}

# LIBRARIES
# The standard cells are characterized at -40 C for the fast corner and the SRAMs at -55 C. Each
# is taken as the kit ships it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {![info exists cell_suffix($corner)]} {
    stop "no corner named $corner"
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix($corner).lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix($corner).lib
}

# NETLISTS
# No LEF is read, so the partition links from its own netlist and never from its timing view.
if {[catch {read_verilog $link_netlist} message] || [catch {read_verilog $top_netlist} message]} {
    stop "netlist: $message"
}
if {[catch {link_design fde_top} message]} {
    stop "link: $message"
}
foreach partition $partitions {
    set inner [get_cells -quiet $partition/*]
    if {[llength $inner] < 1000} {
        stop "$partition holds [llength $inner] cells, so its netlist is not linked in"
    }
}
puts "linked [llength [get_cells -hier *]] instances, [llength $partitions] partitions"

# CONSTRAINTS
# The constraints take the clocks as propagated and time the port budgets from the tree once
# this flag is set.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "constraints: $message"
}
set_propagated_clock [all_clocks]

# The partition's own crossing bounds, restated between the top's clocks. In the top's
# constraints these paths lie inside the partition views, so only the core and transmit pair
# is bounded there. Each bound is the 6.0 ns Gray-pointer limit, and the clocks are asynchronous,
# so hold is not checked on them.
if {$mode eq "func"} {
    foreach lane {0 1 2 3} {
        foreach {from to} [list rx_clk$lane core_clk core_clk rx_clk$lane rx_clk$lane tx_clk] {
            set_max_delay 6.000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# PARASITICS
foreach partition $partitions {
    if {[catch {read_spef -path $partition $link_spef} message]} {
        stop "parasitics of $partition: $message"
    }
}
if {[catch {read_spef $top_spef} message]} {
    stop "parasitics of the top: $message"
}

# A driver whose net reaches a load must have parasitics. Unused SRAM outputs drive nothing and
# are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -pin_levels 1]] > 1} {
        lappend missing $name
    }
}
result flat-parasitics [expr {![llength $missing]}] \
    "[llength $missing] drivers with loads lack parasitics [lrange $missing 0 4]"
