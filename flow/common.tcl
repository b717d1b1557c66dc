# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's technology LEF, the one sign-off reads, so that every via rule in the DEF exists there.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set memory_corner_suffix(slow) slow_1p08V_125C
set memory_corner_suffix(typ) typ_1p20V_25C
set memory_corner_suffix(fast) fast_1p32V_m55C
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# RUN
set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level/settings.tcl

# A floorplan trial changes some settings from a file of its own and builds in its own folder.
if {[info exists ::env(TRIAL_SETTINGS)]} {
    source $::env(TRIAL_SETTINGS)
}

proc read_abstracts {} {
    global kit tech_lef cell_lef memories partitions
    read_lef $tech_lef
    read_lef $cell_lef
    foreach memory $memories {
        read_lef $kit/sg13g2_sram/lef/$memory.lef
    }
    foreach partition $partitions {
        read_lef $::env(PARTITION_VIEWS)/$partition.lef
    }
}

# Timing views of the kit, the memories and any hardened partitions. With more than one corner,
# each corner gets its own scene, so that repairs see setup at slow and hold at fast together.
proc read_libraries {args} {
    global kit corner_suffix memory_corner_suffix memories partitions
    if {[llength $args] > 1} {
        define_corners {*}$args
    }
    foreach corner $args {
        set scene [expr {[llength $args] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scene $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib
        foreach memory $memories {
            read_liberty {*}$scene $kit/sg13g2_sram/lib/${memory}_$memory_corner_suffix($corner).lib
        }
        foreach partition $partitions {
            read_liberty {*}$scene $::env(PARTITION_VIEWS)/${partition}_$corner.lib
        }
    }
}

# Port bits in the order of a list of names or patterns, each bus from bit 0 up.
proc ports_in_order {patterns candidates} {
    set ordered {}
    foreach pattern $patterns {
        set matched {}
        foreach name $candidates {
            regsub {\[[0-9]+\]$} $name {} base
            if {[string match $pattern $base] && $name ni $ordered} {
                lappend matched $name
            }
        }
        foreach name [lsort -dictionary $matched] {
            lappend ordered $name
        }
    }
    return $ordered
}

# Options that only the installed tools take are kept with the tools. A hook sets the option
# lists of its stage, which are empty otherwise.
proc hook {name} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(PNR_HOOKS)/$name.tcl]
    }
}

# Less of the lower layers is offered to the global router everywhere, and in the channels less
# is kept back.
proc set_routing_adjustments {} {
    global routing_adjustments lane_channels routing_channels lane_channel_adjustment
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach channel [concat $lane_channels $routing_channels] {
        foreach layer [lrange [dict keys $routing_adjustments] 0 1] {
            set_global_routing_region_adjustment $channel -layer $layer -adjustment $lane_channel_adjustment
        }
    }
}

# Signal nets named in a router's report.
proc violation_nets {report} {
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "*srcs:*" $line]} {
            foreach word [lrange [split [string trim $line]] 1 end] {
                if {[string match "net:*" $word]} {
                    dict set names [string map {\\ {}} [string range $word 4 end]] 1
                }
            }
        }
    }
    close $channel
    return [dict keys $names]
}

# LAST VIOLATIONS
# Where wires crowd over the top's banks, detailed routing can stop with a few violations that
# further rounds do not clear (8 at the top in r17, after routing and after each ECO's reroute).
# The nets in them lose their wires and are routed again around the rest, for up to three rounds.
proc route_last_violations {report} {
    global signal_layers clock_layers route_options
    set block [ord::get_db_block]
    set round 0
    while {[router_violations $report] > 0 && $round < 3} {
        incr round
        set names [violation_nets $report]
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        set_routing_adjustments
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "round $round of the last violations: [llength $names] nets routed again"
        detailed_route -output_drc $report {*}$route_options
    }
}

# Violations in the router's reports, and signal nets with pins but no wire.
proc router_violations {args} {
    set violations 0
    foreach report $args {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $channel
    }
    return $violations
}
proc unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

# Each check is a key, whether it failed and a detail. A failure stops the stage unless
# signoff/pending lists its key. The keys that failed are returned.
proc judge {checks} {
    global flow_dir
    set pending {}
    set pending_file [file join [file dirname $flow_dir] signoff pending]
    if {[file exists $pending_file]} {
        set channel [open $pending_file]
        while {[gets $channel line] >= 0} {
            lappend pending [lindex [split [string trim $line]] 0]
        }
        close $channel
    }
    set failures {}
    foreach {key bad detail} $checks {
        set listed 0
        foreach pattern $pending {
            if {$pattern ne "" && ([string match $pattern $key] || [string match $pattern:* $key])} {
                set listed 1
            }
        }
        if {!$bad} {
            puts "PASS $key: $detail"
        } elseif {$listed} {
            puts "PENDING $key: $detail"
        } else {
            puts "FAIL $key: $detail"
            lappend failures $key
        }
    }
    return $failures
}

# Every stage starts from the checkpoint of the one before. Once the clock tree is built, the
# constraints take the clocks as propagated.
proc resume {name {clock_tree_built 0}} {
    global out
    set ::clock_tree_built $clock_tree_built
    read_db $out/$name.odb
    read_libraries slow fast
    read_sdc $::env(SDC)
    source $::rc_script
}

# In shift mode a level's clock ports can be reached at different times by the level above. The
# shift-mode hold repairs take that as a late source latency on each port that the settings name.
proc shift_port_latencies {} {
    foreach {port lateness} $::shift_port_lateness {
        set_clock_latency -source -late $lateness [get_ports $port]
        puts "shift mode: $port taken [format %.2f $lateness] ns late"
    }
}

# Every stage ends with a database for the next stage and a DEF for the open tools.
proc checkpoint {name} {
    global out
    write_db $out/$name.odb
    write_def $out/$name.def
}
