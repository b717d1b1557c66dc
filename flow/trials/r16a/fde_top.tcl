# The top's hold repairs at the clock tree and global route with a margin of 0.05 ns.
set hold_margin 0.05   ;# ns
