lassign $argv source register target

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

# Drop the reset assignment of one register, and only that one.
set kept {}
set removed 0
set in_reset 0
foreach line $lines {
    if {[regexp {if \(!\w*rst\w*\)} $line]} {
        set in_reset 1
    } elseif {$in_reset && [regexp {end else} $line]} {
        set in_reset 0
    }
    if {$in_reset && [regexp "^\\s*$register\\s*<=" $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {$removed != 1} {
    error "$source: $removed reset assignments of $register, expected one"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "$target: reset of $register removed"
