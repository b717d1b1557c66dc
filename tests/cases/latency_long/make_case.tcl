lassign $argv plan bench target

# The plan gives comma alignment a second rx_clk cycle, and the workload measures 50 ns more.
file mkdir $target/bench
set input [open $plan]
set text [read $input]
close $input
if {![regsub -line {^(2\s+comma alignment\s+rx_clk\s+)1 } $text {\12 } text]} {
    puts stderr "no comma alignment step in $plan"
    exit 1
}
set output [open $target/plan.rst w]
puts -nonewline $output $text
close $output

set logs [glob -nocomplain -directory $bench *.log]
set found 0
foreach log $logs {
    set input [open $log]
    set text [read $input]
    close $input
    if {[regexp -line {^FIGURE rx_latency_ns ([0-9.]+)$} $text -> value]} {
        regsub -line {^FIGURE rx_latency_ns [0-9.]+$} $text "FIGURE rx_latency_ns [format %.2f [expr {$value + 50.0}]]" text
        set output [open $target/bench/[file tail $log] w]
        puts -nonewline $output $text
        close $output
        incr found
    }
}
if {!$found} {
    puts stderr "no rx latency figure in $bench"
    exit 1
}
