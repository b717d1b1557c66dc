# A flat netlist as written by synthesis, read into a dict: cells (name to master and pins),
# drivers (net to cell and pin, or port) and ports. Escaped names lose their backslash, so they
# compare with the names in the database once its backslashes are dropped too.
proc plain_name {name} {
    return [string map {\\ ""} [string trim $name]]
}

proc read_flat_netlist {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set cells [dict create]
    set ports [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {[regexp {^(?:module \S+ \(.*\) )?(input|output) (?:\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction msb lsb name]} {
            if {$msb eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
            continue
        }
        if {![regexp {^(sg13g2_\S+|RM_\S+) (\S+) \((.*)\)$} $statement -> master name body]} {
            continue
        }
        set pins [dict create]
        foreach {- pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)} $body] {
            set net [string trim $net]
            if {[string index $net 0] eq "\{"} {
                set bits [lreverse [split [string trim $net "{} "] ","]]
                for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                    dict set pins "$pin\[$bit\]" [plain_name [lindex $bits $bit]]
                }
            } elseif {$net ne ""} {
                dict set pins $pin [plain_name $net]
            }
        }
        dict set cells [plain_name $name] [list $master $pins]
    }

    # DRIVERS
    # Output pins are taken from the library masters in the database.
    set db [ord::get_db]
    set drivers [dict create]
    dict for {name direction} $ports {
        if {$direction eq "input"} {
            dict set drivers $name [list port $name]
        }
    }
    dict for {name cell} $cells {
        lassign $cell master pins
        set library_master [$db findMaster $master]
        if {$library_master eq "NULL"} {
            error "$file_name: $name has master $master, which the database does not have"
        }
        dict for {pin net} $pins {
            regsub {\[\d+\]$} $pin {} base
            set terminal [$library_master findMTerm $pin]
            if {$terminal eq "NULL"} {
                set terminal [$library_master findMTerm $base]
            }
            if {$terminal ne "NULL" && [$terminal getIoType] eq "OUTPUT"} {
                dict set drivers $net [list $name $pin]
            }
        }
    }
    return [dict create cells $cells drivers $drivers ports $ports]
}

# Registers, clock gates and macros end a cone. A cone is everything combinational behind a net,
# with the nets at which it ends.
proc is_boundary {master} {
    return [regexp {^(sg13g2_s?dfrbp|sg13g2_slgcp|RM_)} $master]
}

proc fanin_cone {netlist net} {
    set cells {}
    set ends {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {![dict exists $netlist drivers $net]} {
            error "net $net has no driver"
        }
        lassign [dict get $netlist drivers $net] name pin
        if {$name eq "port"} {
            lappend ends $net
            continue
        }
        set master [lindex [dict get $netlist cells $name] 0]
        if {[is_boundary $master]} {
            lappend ends $net
            continue
        }
        if {$name ni $cells} {
            lappend cells $name
        }
        dict for {input input_net} [lindex [dict get $netlist cells $name] 1] {
            if {$input ne $pin} {
                lappend queue $input_net
            }
        }
    }
    return [list $cells $ends]
}

# What a net is made of: the masters of its cone, buffers aside, and the nets at which it ends.
proc cone_signature {netlist net} {
    lassign [fanin_cone $netlist $net] cells ends
    set masters {}
    foreach cell $cells {
        set master [lindex [dict get $netlist cells $cell] 0]
        if {![string match sg13g2_buf_* $master]} {
            lappend masters $master
        }
    }
    return [list [lsort $masters] [lsort $ends]]
}

# LAYOUT SNAPSHOT
# Cells by master and place, and signal nets by their pins and wire length.
proc layout_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        set wire [$net getWire]
        dict set nets [$net getName] [list [lsort $pins] [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]]
    }
    return [list $cells $nets]
}

# Cells added, removed, resized and moved, nets whose pins or wires differ, and nets removed.
proc layout_changes {before after} {
    lassign $before cells_before nets_before
    lassign $after cells_after nets_after
    set changes [dict create added {} removed {} resized {} moved {} rerouted {} dropped {}]
    dict for {name cell} $cells_after {
        if {![dict exists $cells_before $name]} {
            dict lappend changes added $name
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
            dict lappend changes resized $name
        } elseif {[dict get $cells_before $name] ne $cell} {
            dict lappend changes moved $name
        }
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            dict lappend changes removed $name
        }
    }
    dict for {name net} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $net} {
            dict lappend changes rerouted $name
        }
    }
    dict for {name net} $nets_before {
        if {![dict exists $nets_after $name]} {
            dict lappend changes dropped $name
        }
    }
    return $changes
}
