lassign $argv source target

set scale 20.0
set input [open $source]
set output [open $target w]
fconfigure $input -buffersize 1048576
fconfigure $output -buffersize 1048576
set section ""
while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set section [lindex [split $line] 0]
    }
    if {$section in {*D_NET *CAP} && [regexp {^(\S.*\s)([-+.0-9eE]+)$} $line -> head value]} {
        set line "$head[expr {$value * $scale}]"
    }
    puts $output $line
}
close $input
close $output
