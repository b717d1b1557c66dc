lassign $argv source target

# The receive buffer's write-pointer synchronizer loses its first-stage names in the partition's
# netlist and parasitics, so that the crossing cannot be found.
foreach name {fde_link.v fde_link.spef} {
    set input [open $source/$name]
    set text [read $input]
    close $input
    if {![regsub -all {u_wsync(\\?\.)meta} $text {u_wsync\1stage} text]} {
        puts stderr "no first stage of u_wsync in $source/$name"
        exit 1
    }
    set output [open $target/$name w]
    puts -nonewline $output $text
    close $output
}
