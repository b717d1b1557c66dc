# CHANGED REGISTERS
# Registers and clock gates whose next state or enable the patches in eco/ change, by their RTL
# names. Their fan-in cones are taken from the patched netlist. Registers that the patches add
# are taken without being listed, and each takes the scan place of a register that they remove.
set eco_registers {
    u_rtd.rx_toggle_prev
    u_rtd.stamp_q
    u_rtd.u_stamp_gate.u_cell
    u_dl.u_align.word
    u_dl.u_align.offset
    u_dl.u_align.locked
    u_dl.u_align.hit
}

# PLACEMENT
# Fill is taken out this far around each new cell before it is legalized.
set eco_fill_window {10.0 7.56}   ;# um, x and y either side
