# A flop belongs to the clock port that its clock pin traces back to, through buffers, inverters,
# clock gates and clock muxes. The scan clock is dropped at the muxes.
set clock_pass_pins {
    sg13g2_buf_* {A}
    sg13g2_inv_* {A}
    sg13g2_slgcp_* {CLK}
    sg13g2_lgcp_* {CLK}
    sg13g2_mux2_* {A0 A1}
}
proc clock_roots {net} {
    global clock_pass_pins clock_root_cache test_clock_ports
    set key [$net getName]
    if {[info exists clock_root_cache($key)]} {
        return $clock_root_cache($key)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ni $test_clock_ports} {
            lappend roots [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        foreach {pattern pins} $clock_pass_pins {
            if {![string match $pattern $master_name]} {
                continue
            }
            foreach pin $pins {
                set input_net [[$inst findITerm $pin] getNet]
                if {$input_net ne "NULL"} {
                    lappend roots {*}[clock_roots $input_net]
                }
            }
        }
    }
    set clock_root_cache($key) [lsort -unique $roots]
    return $clock_root_cache($key)
}
