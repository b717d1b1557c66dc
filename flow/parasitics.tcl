source [file join [file dirname [info script]] common.tcl]

# The layout tool's extractor cannot scale its result, so the hand-off parasitics are extracted in
# OpenROAD from the final DEF, with the same rules. The post-route ECO has an earlier DEF extracted
# the same way (PARASITICS_DEF).
read_abstracts
read_def [expr {[info exists ::env(PARASITICS_DEF)] ? $::env(PARASITICS_DEF) : "$out/6_final.def"}]

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# RC CORNERS
# The kit's rules hold one nominal model. Sign-off times the slow corner with every ground and
# coupling capacitance of that model times 1.12 and the fast corner times 0.88, resistance
# unchanged, so the files are scaled the same way. Each factor applies to the nominal extraction.
set rc_corners {
    typ  1.00 {nominal, the extraction rules as they are}
    slow 1.12 {max, ground and coupling capacitance of the nominal extraction x 1.12, resistance nominal}
    fast 0.88 {min, ground and coupling capacitance of the nominal extraction x 0.88, resistance nominal}
}
foreach {corner factor label} $rc_corners {
    set spef $::env(SPEF_PREFIX)_$corner.spef
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $spef.tmp

    # Header lines that say which RC corner the file holds
    set channel [open $spef.tmp]
    set text [read $channel]
    close $channel
    set note "// RC corner: $label\n// extraction rules: IHP_rcx_patterns.rules (IHP SG13G2, one nominal model)\n"
    if {![regsub {\n\*DESIGN [^\n]*\n} $text "&$note" text]} {
        error "no *DESIGN line in $spef.tmp"
    }
    set channel [open $spef.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $spef.tmp $spef
}
