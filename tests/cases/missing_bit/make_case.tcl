lassign $argv source target

# Bit 4 of the transmit write-pointer synchronizer loses its first-stage name in the netlist and
# in the parasitics alike, as if that stage had been merged away.
foreach name {fde_link.v fde_link.spef} {
    set input [open $source/$name]
    set text [read $input]
    close $input
    set count [regsub -all {u_wptr_sync(\\?\.)meta(\\?\[4\\?\])} $text {u_wptr_sync\1stage\2} text]
    if {!$count} {
        puts stderr "no first stage of u_wptr_sync bit 4 in $source/$name"
        exit 1
    }
    set output [open $target/$name w]
    puts -nonewline $output $text
    close $output
}
