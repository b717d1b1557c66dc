# Chains are stitched by location after the first global placement, one clock domain per chain.
set block [ord::get_db_block]

# CLOCK DOMAINS
source $flow_dir/clock_roots.tcl

# Timing-driven placement may already have resized some scan flops, so every cell with a scan
# data pin is taken.
array set domain_of {}
set flops_in {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set roots [clock_roots [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1} {
        error "flop [$inst getName] has clock roots '$roots', expected one"
    }
    set domain_of([$inst getName]) $roots
    dict lappend flops_in $roots $inst
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data input comes straight from a flop of another domain, a port, a partition or
# a tie cell may be the first stage of a synchronizer. No chain may end on one, since its output
# would then reach a scan port. Placement may already have buffered such a net, so the source is
# traced back through buffers and inverters.
proc net_sources {net} {
    set sources {}
    if {[llength [$net getBTerms]]} {
        lappend sources port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
            set input_net [[$inst findITerm A] getNet]
            if {$input_net ne "NULL"} {
                lappend sources {*}[net_sources $input_net]
            }
        } else {
            lappend sources $inst
        }
    }
    return $sources
}

array set first_stage {}
dict for {domain flops} $flops_in {
    foreach inst $flops {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach source [net_sources $net] {
            if {$source eq "port"} {
                set first_stage([$inst getName]) 1
                continue
            }
            set master [$source getMaster]
            if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]
                || ([info exists domain_of([$source getName])] && $domain_of([$source getName]) ne $domain)} {
                set first_stage([$inst getName]) 1
            }
        }
    }
}

# CHAIN ORDER
# The flops of a domain are cut into as many vertical slices as it has chains, and each slice
# is walked in strips of eight rows, turning at the end of each strip.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {8 * 3.78 * $dbu}]
set chains_of {}
foreach {index domain} $scan_chains {
    dict lappend chains_of $domain $index
}
foreach domain [dict keys $flops_in] {
    if {![dict exists $chains_of $domain]} {
        error "clock domain $domain has [llength [dict get $flops_in $domain]] flops and no scan chain"
    }
}
set chain_file [open $out/scan_chains.txt w]
dict for {domain indices} $chains_of {
    if {![dict exists $flops_in $domain]} {
        error "scan chains $indices are given to $domain, which has no flops"
    }
    set by_x {}
    foreach inst [dict get $flops_in $domain] {
        lappend by_x [list $inst {*}[$inst getLocation]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set slice_size [expr {int(ceil(double([llength $by_x]) / [llength $indices]))}]
    set slice 0
    foreach index $indices {
        set members [lrange $by_x [expr {$slice * $slice_size}] [expr {($slice + 1) * $slice_size - 1}]]
        incr slice
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_in\[$index\] or scan_out\[$index\] is missing"
        }

        set strips {}
        foreach member $members {
            dict lappend strips [expr {[lindex $member 2] / int($strip)}] $member
        }
        set order {}
        set turn 0
        foreach key [lsort -integer [dict keys $strips]] {
            set row [lsort -integer -index 1 [dict get $strips $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach member $row {
                lappend order [lindex $member 0]
            }
        }

        # Move a synchronizer stage off the end of the chain.
        set last [expr {[llength $order] - 1}]
        if {[info exists first_stage([[lindex $order end] getName])]} {
            for {set position [expr {$last - 1}]} {$position >= 0} {incr position -1} {
                if {![info exists first_stage([[lindex $order $position] getName])]} {
                    set swap [lindex $order $position]
                    lset order $position [lindex $order end]
                    lset order end $swap
                    break
                }
            }
        }

        # STITCH
        set previous [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
            }
            set previous [$q getNet]
        }

        # The tie cell that held the scan output low until now is removed, with any buffers
        # between it and the port, once nothing else reads them.
        set old_net [$scan_out getNet]
        $scan_out disconnect
        set unread [list $old_net]
        while {[llength $unread]} {
            set net [lindex $unread 0]
            set unread [lrange $unread 1 end]
            set drivers {}
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads} {
                continue
            }
            foreach inst $drivers {
                set master_name [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master_name]} {
                    set input_net [[$inst findITerm A] getNet]
                    odb::dbInst_destroy $inst
                    if {$input_net ne "NULL"} {
                        lappend unread $input_net
                    }
                } elseif {[string match sg13g2_tie* $master_name]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        $scan_out connect $previous
        puts $chain_file "chain $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        puts "scan chain $index: $domain, [llength $order] flops"
    }
}
close $chain_file
