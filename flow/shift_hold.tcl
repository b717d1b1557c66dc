source [file join [file dirname [info script]] common.tcl]

# In shift mode scan_clk reaches every clock port, so paths between the functional domains get
# a hold check that the functional constraints leave out. They are repaired here, on the tree
# just built, with the shift-mode constraints in place of the functional ones.
resume 4_cts 1
set_dont_use $dont_use_cells
shift_port_latencies

# SCAN CLOCK TREE
# Placement repaired the scan clock net as data, so its branches reached the clock muxes up to
# 1.3 ns apart, and shift mode then needed thousands of hold buffers between the domains. The
# buffers and inverter pairs are taken out, and the net gets a tree of its own, balanced to the
# registers behind the muxes, whose trees stay.
set block [ord::get_db_block]
foreach port $test_clock_ports {
    set port_net [[$block findBTerm $port] getNet]
    set cells {}
    set inner_nets {}
    set sinks {}
    set paths [list [list $port_net 0]]
    while {[llength $paths]} {
        lassign [lindex $paths 0] net inversions
        set paths [lrange $paths 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                set output_net [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                lappend cells $inst
                lappend inner_nets $output_net
                lappend paths [list $output_net [expr {$inversions + ($kind eq "inv")}]]
            } elseif {$inversions % 2} {
                error "$port reaches [$inst getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $inner_nets {
        odb::dbNet_destroy $net
    }
    puts "$port: [llength $cells] buffers and inverters taken out ahead of [llength $sinks] muxes"
    set tree_options {}
    hook cts
    clock_tree_synthesis -clk_nets [list [$port_net getName]] -buf_list $clock_buffers \
        -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size {*}$tree_options
}

# SCAN MUX DELAYS
# The scan clock reaches a partition's rx_clk port through a short tree and its core_clk port
# through the long core tree, so a path inside the partition from the rx domain into the core
# domain loses hold in shift mode, where the partition alone times its ports together. A delay
# cell ahead of a mux's scan input takes back part of that difference, in shift mode only.
foreach {pattern cell} $scan_mux_delays {
    foreach pin [get_pins $pattern] {
        set name [get_full_name $pin]
        regsub -all {[^A-Za-z0-9]} $name _ base
        insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name scan_delay_$base -net_name scan_delay_$base
        puts "$name: $cell ahead of the scan input"
    }
}

# HOLD REPAIR
# The input port nets are held as they are, because the functional repair has already set
# them between setup and hold, and shift-mode delay there would cost the uplink read data its
# functional setup. The scan inputs have no functional use, so they are repaired.
set input_nets [get_nets -of_objects [all_inputs -no_clocks]]
set scan_nets [get_nets -of_objects [get_ports scan_in*]]
set held_nets {}
foreach net $input_nets {
    if {[lsearch -exact $scan_nets $net] < 0} {
        lappend held_nets $net
    }
}
set_dont_touch $held_nets
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $held_nets
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

checkpoint 4_cts
