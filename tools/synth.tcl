set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# The technology LEF gives real wire loads in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef -library $kit/sg13g2_sram/lef/$memory.lef
}

# CELL CHOICE
# Every flop is mapped to sg13g2_dfrbpq_1 so that the scan swap after the floorplan is one to one
# with sg13g2_sdfrbpq_1. Clock gates and clock muxes only come from the RTL wrappers.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_dl*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_antennanp
}

# REGISTERS
# Registers keep their RTL names and polarity, and constant or duplicate ones stay, because the
# sign-off comparison with the RTL pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate whose enable is tied high would be removed otherwise.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# The higher effort maps the partition into 0.6% less cell area, and its rows fill to the
# utilization band only with every square micron counted.
synthesize -effort high -stages $out/synth_stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
write_reference $out/synth_reference.v

# CELL COUNTS
# Buffers and ties are counted apart, as placement builds them anew.
array set count {cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 blocks 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $memories} {
        incr count(macros)
        continue
    }
    if {$master in $::env(SYNTH_BLACKBOX)} {
        incr count(blocks)
        continue
    }
    incr count(cells)
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $master {
        sg13g2_tie* { incr count(ties) }
        sg13g2_slgcp_* { incr count(clock_gates) }
        sg13g2_dfrbp* { incr count(registers) }
        default {
            if {[get_property $cell is_buffer]} {
                incr count(buffers)
            }
        }
    }
}
set report [open $out/synth_counts.txt w]
puts $report "design $top"
puts $report "cells $count(cells)"
puts $report "logic_cells [expr {$count(cells) - $count(buffers) - $count(ties)}]"
foreach key {buffers ties registers clock_gates macros blocks} {
    puts $report "$key $count($key)"
}
puts $report "cell_area_um2 [format %.0f $area]"
close $report
