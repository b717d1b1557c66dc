# The tree builder trades skew for slack unless it is bounded, so bound it.
set tree_options [list -max_skew $clock_max_skew]

# The tree builder copies gates on the clock paths unless told not to, and copies of the clock
# muxes split the scan clock into branches of very different delay.
lappend tree_options -no_gate_clones

# Negative latencies on sinks are built into the tree as a lead.
if {[llength $::clock_leads]} {
    lappend tree_options -latency_as_skew
}
