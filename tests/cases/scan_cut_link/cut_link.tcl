lassign $argv source target

set channel [open $source r]
set text [read $channel]
close $channel

# The scan data pin of the flop halfway down the netlist is tied low, which cuts its chain in two.
set links {}
foreach match [regexp -all -inline -indices {\.SCD\(([^()]*)\)} $text] {
    lappend links $match
}
set candidates {}
foreach {whole net} $links {
    set name [string trim [string range $text {*}$net]]
    if {![string match scan_in* $name]} {
        lappend candidates $net
    }
}
if {[llength $candidates] < 2} {
    error "$source: no scan link to cut"
}
set net [lindex $candidates [expr {[llength $candidates] / 2}]]
puts "cut the scan link from [string trim [string range $text {*}$net]]"
set text [string replace $text {*}$net "1'b0"]

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
