lassign $argv level out_file partition_file top_file

# NETLIST READING
# Escaped names keep their backslash so that they never meet a bit of a bus of the same text.
proc read_netlist {file_name} {
    set channel [open $file_name r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set netlist [dict create instances {} aliases {} ports {}]
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {[regexp {^assign (\S+) = (\S+)$} $statement -> target source]} {
            dict lappend netlist aliases $source $target
            continue
        }
        if {[regexp {^(?:module \S+ \(.*\) )?(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set netlist ports $name $direction
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    dict set netlist ports "$name\[$bit\]" $direction
                }
            }
            continue
        }
        if {![regexp {^(\S+) (\S+) \((.*)\)$} $statement -> master name body]} {
            continue
        }
        if {$master in {module wire input output endmodule}} {
            continue
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)} $body] {
            set net [string trim $net]
            if {[string index $net 0] eq "\{"} {
                set bits [lreverse [split [string trim $net "{} "] ","]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    dict set pins "$pin\[$bit\]" [string trim [lindex $bits $bit]]
                }
            } else {
                dict set pins $pin $net
            }
        }
        dict set netlist instances $name [list $master $pins]
    }

    # SINKS OF EACH NET
    set sinks [dict create]
    dict for {name entry} [dict get $netlist instances] {
        lassign $entry master pins
        dict for {pin net} $pins {
            dict lappend sinks $net [list $name $pin]
        }
    }
    dict set netlist sinks $sinks
    return $netlist
}

proc master_of {netlist name} {
    return [lindex [dict get $netlist instances $name] 0]
}

proc pin_net {netlist name pin} {
    set pins [lindex [dict get $netlist instances $name] 1]
    if {![dict exists $pins $pin]} {
        return ""
    }
    return [dict get $pins $pin]
}

# FORWARD STEP
# Follows a net through buffers, inverters and assigns, and returns every scan stop that it
# reaches as {kind name parity}: a scan data pin, a partition's scan input or a scan output port.
proc scan_stops {netlist net} {
    set stops {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[(\d+)\]$} $net -> index]
            && [dict exists $netlist ports $net] && [dict get $netlist ports $net] eq "output"} {
            lappend stops [list port $index $parity]
        }
        if {[dict exists $netlist aliases $net]} {
            foreach target [dict get $netlist aliases $net] {
                lappend queue [list $target $parity]
            }
        }
        if {![dict exists $netlist sinks $net]} {
            continue
        }
        foreach sink [dict get $netlist sinks $net] {
            lassign $sink name pin
            set master [master_of $netlist $name]
            switch -glob -- $master {
                sg13g2_buf_* - sg13g2_dlygate* - sg13g2_dlyb* {
                    if {$pin eq "A"} {
                        lappend queue [list [pin_net $netlist $name X] $parity]
                    }
                }
                sg13g2_inv_* {
                    if {$pin eq "A"} {
                        lappend queue [list [pin_net $netlist $name Y] [expr {!$parity}]]
                    }
                }
                sg13g2_sdf* {
                    if {$pin eq "SCD"} {
                        lappend stops [list flop $name $parity]
                    }
                }
                fde_link {
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                        lappend stops [list block "$name $index" $parity]
                    }
                }
            }
        }
    }
    return $stops
}

# CHAIN WALK
# Returns {length parity exit first last}. A partition met on the way adds its own chain, taken
# from the partition's table.
proc walk_chain {netlist index block_chains} {
    set net "scan_in\[$index\]"
    set length 0
    set parity 0
    set first ""
    set last ""
    set visited [dict create]
    while {1} {
        set stops [scan_stops $netlist $net]
        set where [expr {$last eq "" ? "scan_in\[$index\]" : $last}]
        if {[llength $stops] == 0} {
            error "chain $index: $where reaches no scan stop after $length flops"
        }
        if {[llength $stops] > 1} {
            error "chain $index: $where reaches [llength $stops] scan stops after $length flops: [lmap stop $stops {lindex $stop 1}]"
        }
        lassign [lindex $stops 0] kind name step_parity
        set parity [expr {$parity ^ $step_parity}]
        switch -- $kind {
            port {
                return [list $length $parity $name $first $last]
            }
            flop {
                if {[dict exists $visited $name]} {
                    error "chain $index: loop at $name"
                }
                dict set visited $name 1
                incr length
                if {$first eq ""} {
                    set first $name
                }
                set last $name
                set net [pin_net $netlist $name Q]
            }
            block {
                lassign $name instance block_index
                if {![dict exists $block_chains $block_index]} {
                    error "chain $index: $instance has no chain at scan_in\[$block_index\]"
                }
                lassign [dict get $block_chains $block_index] block_length block_parity block_exit
                set length [expr {$length + $block_length}]
                set parity [expr {$parity ^ $block_parity}]
                if {$first eq ""} {
                    set first "$instance/scan_in\[$block_index\]"
                }
                set last "$instance/scan_out\[$block_exit\]"
                set net [pin_net $netlist $instance "scan_out\[$block_exit\]"]
                if {$net eq ""} {
                    error "chain $index: scan_out\[$block_exit\] of $instance is not connected"
                }
            }
        }
    }
}

proc scan_inputs {netlist} {
    set indices {}
    dict for {name direction} [dict get $netlist ports] {
        if {$direction eq "input" && [regexp {^scan_in\[(\d+)\]$} $name -> index]} {
            lappend indices $index
        }
    }
    return [lsort -integer $indices]
}

# Every chain, and every scan flop of the level on one of them.
proc level_chains {netlist block_chains} {
    set chains [dict create]
    foreach index [scan_inputs $netlist] {
        if {[catch {walk_chain $netlist $index $block_chains} chain]} {
            puts "FAIL $chain"
            set ::failed 1
            continue
        }
        dict set chains $index $chain
    }
    set flops 0
    dict for {name entry} [dict get $netlist instances] {
        if {[string match sg13g2_sdf* [lindex $entry 0]]} {
            incr flops
        }
    }
    return [list $chains $flops]
}

proc own_flops {chains} {
    set total 0
    dict for {index chain} $chains {
        incr total [lindex $chain 0]
    }
    return $total
}

# LEVELS
set failed 0
set partition [read_netlist $partition_file]
lassign [level_chains $partition {}] partition_chains partition_flops
if {[own_flops $partition_chains] != $partition_flops} {
    puts "FAIL fde_link: [own_flops $partition_chains] of $partition_flops scan flops lie on a chain"
    set failed 1
}
set chains $partition_chains

if {$level eq "fde_top"} {
    set top [read_netlist $top_file]
    set blocks 0
    dict for {name entry} [dict get $top instances] {
        if {[lindex $entry 0] eq "fde_link"} {
            incr blocks
        }
    }
    lassign [level_chains $top $partition_chains] chains top_flops
    set on_chains [expr {[own_flops $chains] - $blocks * [own_flops $partition_chains]}]
    if {$on_chains != $top_flops} {
        puts "FAIL fde_top: $on_chains of $top_flops scan flops of the top lie on a chain"
        set failed 1
    }
}

# CHAIN TABLE
set table [open $out_file w]
dict for {index chain} $chains {
    lassign $chain length parity exit first last
    puts $table "chain $index $length $parity $exit $first $last"
    puts [format "chain %2d  %5d flops  inverted %d  scan_out\[%d\]  %s ... %s" $index $length $parity $exit $first $last]
    if {$exit != $index} {
        puts "FAIL chain $index leaves at scan_out\[$exit\]"
        set failed 1
    }
}
close $table
exit $failed
