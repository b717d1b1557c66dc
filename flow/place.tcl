source [file join [file dirname [info script]] common.tcl]

resume 2_pdn
set_dont_use $dont_use_cells

# LEVEL PLACEMENT
# A level may place groups of cells on legal sites by its own rules. They are held there while
# the rest is placed and repaired around them.
set held_cells {}
foreach script $placement_scripts {
    source $flow_dir/$level/$script
}
foreach inst $held_cells {
    $inst setPlacementStatus FIRM
}

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven -timing_driven

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# DESIGN REPAIR
buffer_ports -inputs -outputs

# STRONG OUTPUTS
# Outputs that drive long wires in the level above get a strong port buffer, which later repairs
# keep. Hold buffers then go ahead of it, not between it and the port.
set block [ord::get_db_block]
foreach {pattern cell} $strong_outputs {
    foreach port [get_ports $pattern] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $driver swapMaster [[ord::get_db] findMaster $cell]
                set_dont_touch [get_cells [$driver getName]]
            }
        }
        set_dont_touch [get_nets [$net getName]]
    }
}
estimate_parasitics -placement
# A level may bound the length of an unbuffered wire, which routed wires cannot be cut for later.
if {[info exists max_wire_length]} {
    repair_design -max_wire_length $max_wire_length
} else {
    repair_design
}

# DETAILED PLACEMENT
detailed_placement
foreach inst $held_cells {
    $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose

# REPORTS
# Clocks are still ideal here, so the slack is a guide for the clock tree stage.
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

checkpoint 3_place
