# DESIGN
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {fde_link}
set test_clock_ports {scan_clk}

# FLOORPLAN
# The bounding box less the north-west notch, where the SerDes sits. The notch is kept free on
# every layer. The box is 2,605.44 x 3,144.66 um (8.19 mm2) and the notch 987.36 x 1,512.96 um,
# 18.2% of it, which leaves 6.70 mm2 for the L. The notch's east edge is the one free size, and
# the L grows by the height of the south leg (1,632 um) for each micron it moves east.
set die_area {0 0 2605.44 0 2605.44 3144.66 987.36 3144.66 987.36 1631.7 0 1631.7}
set core_area {2.4 3.78 2603.04 3.78 2603.04 3137.4 989.76 3137.4 989.76 1629.18 2.4 1629.18}
set notch {0 1631.7 987.36 3144.66}
set notch_clearance 2.0
set utilization_target 62.0
set utilization_band {57.0 65.0}
set outline_area_limit 7.0e6   ;# um2, the L that the chip floorplan allots
set notch_band {18.0 22.0}     ;# percent of the bounding box

# PARTITIONS
# South-west leg from the south: 10 um margin, u_link0, 25 um channel, u_link1, 31 um setback.
# North-east leg from the west: 20 um setback, u_link2, 25 um channel, u_link3, 0 to 2 um to
# the east core edge, 10 um above u_link1. Origins lie on the 0.48 x 0.42 um track grid.
# MYR90 (FE in DEF) turns the partition's north side to the west and its east side to the south.
set partition_places {
    u_link0 {30.24 10.08 R0}
    u_link1 {30.24 817.74 R0}
    u_link2 {1007.52 1610.28 MYR90}
    u_link3 {1815.36 1610.28 MYR90}
}

# LANE CHANNELS
# Lanes 0 and 3 run through the top to the far partition of their leg: lane 0 down the west
# margin and east between u_link0 and u_link1, lane 3 along the north margin and down between
# u_link2 and u_link3. The strips that the lanes run along have no rows, so that no strap vias or
# cells stand in the way of the 81 wires of a lane. The 25 um between u_link0 and u_link1 give
# lane 0 only 120 tracks on Metal3 and Metal5, so that row strip is taken out up to the bank
# column. The north margin keeps its rows for the port and hold buffers of lane 3, but only west
# of the lane channel. East of it, over u_link3, a buffer would send its lane wires back and forth
# through the margin.
set lane_buffer_keepouts {
    {1815.36 3110.28 2603.04 3137.4}
}
set lane_channels {
    {2.4 3.78 30.24 1629.18}
    {2.4 792.54 1643.04 817.74}
    {1789.98 1610.28 1815.36 3137.4}
}
set lane_channel_adjustment 0.1
set routing_channels {}

# DELAY MEMORY BANKS
# Bank 2p holds link p's downlink rings and bank 2p+1 its uplink rings. Each pair faces its
# channel: the west bank turned R90 and the east one MXR90, so that equal bits face each other.
# The pairs stand two by two in the elbow, uplink pairs to the west and links 2 and 3 in the
# upper row. The columns stand 480 um apart, eight strap pitches, so that every pair channel
# lies alike on the TopMetal1 grid. The 30 um under the lower row carry the south pins that lie
# under the west column.
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_index_pattern {u_bank([0-9]+)}
set bank_channel 35.0
set bank_pairs {
    {1 3} {1643.04 30.24}
    {0 2} {2123.04 30.24}
    {5 7} {1643.04 765.76}
    {4 6} {2123.04 765.76}
}
set macro_halo {5.0 5.0}   ;# x y, kept free of standard cells

# PINS
# Lane pins follow the partitions' own pins. Lanes 0 and 3 are packed at the ends of the notch
# edges, from where the top routes them to the far partition of their leg. The setback beside
# u_link2 is taken up by lane 2 and its port and hold buffers, so lane 3 is packed at the Metal3
# pitch and all but about ten of its pins lie level with the north margin.
set lane_ports {
    {serdes_rx([0-9])_data} serdes_rx_data
    {serdes_tx([0-9])_data} serdes_tx_data
    {rx_clk([0-9])} rx_clk
}
set lane_shift {
    0 {west 10.08 0.96}
    3 {north 3134.66 0.42}
}
set notch_corner_port tx_clk
set notch_pin_setback 0.25
# The DFE port's pins on the east edge, in groups, each centred on its own height. Lane 0 of the
# port serves u_link0 and u_link1 and its pins face the lower bank row, whose pair channels hold
# those links' read registers, so that its wires cross the banks on Metal5. Lane 1 serves
# u_link2 and u_link3 and stays level with the strip above the banks, beside them. The handshake
# pins go with lane 0.
set east_pin_groups {
    {dfe_dl_valid dfe_dl_ready dfe_dl_tag0 dfe_dl_iq0 dfe_ul_valid dfe_ul_ready dfe_ul_tag0 dfe_ul_iq0} 400.0
    {dfe_dl_tag1 dfe_dl_iq1 dfe_ul_tag1 dfe_ul_iq1} 1530.0
}
set east_pin_pitch 0.84
set south_pin_order {scan_in scan_out scan_en test_mode scan_clk *rst*_n core_clk frame_pulse reg_*}
set south_pin_start 1540.32
set south_pin_pitch 0.96
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set pin_size {0.2 1.0}

# POWER GRID
set rail_width 0.44
# Every pair channel's rows get a VSS strap 1.5 um in from their west end and a VDD strap
# 15 um east of it. The offset of the pattern is taken from the first channel.
set strap_topmetal1 {3.0 60.0 15.0}    ;# width pitch spacing, over the top's own logic and the banks
set strap_channel_inset 1.5
# The core straps stop at the partitions' halos and at the notch. Added straps join the rows
# that the regular ones miss: VDD in the lane channel between the north-east partitions and VSS
# in the setback east of the notch. The setback under the notch gets a TopMetal2 strap of the
# net that the regular TopMetal2 straps leave out there, since its TopMetal1 pieces end at
# u_link1 and at the notch.
set link_straps {VDD 1802.67 VSS 997.44}   ;# net and centre of a TopMetal1 strap
set strap_topmetal2 {5.0 60.0}    ;# width pitch, the partitions' TopMetal1 pitch
set feed_length 10.0              ;# supply pins at the ends of the TopMetal2 straps

# ROUTING
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# PLACEMENT
set placement_scripts {place_banks.tcl}
# At 0.62 global placement packed the top's logic and its repair buffers into the strip beside
# the south-west partitions' core pins, where lane 0 turns north, and detailed routing gave up
# at 81,711 violations (r16). At 0.50 the logic spread into the bank field and global routing
# overflowed at its north edge (GRT-0116); 0.58 routed clean. With the netlist of release 2.4,
# 0.58 put more logic into the channel between the bank rows and its wires over the banks, and
# detailed routing gave up at 107,081 violations. Of 0.56, 0.57, 0.58 and 0.60 at global routing,
# 0.56 left the fewest edges over capacity (8,473 against 9,885 to 10,170) and, with the lower
# repair margin below, took 518 hold buffers there instead of 1,150 to 2,550 (r17).
set place_density 0.56
# Wires from the strip above the banks to the south pins and to u_link0's core pins run 1.4 to
# 1.5 mm, and two of them ended over the slew limit at sign-off behind a single buffer in the
# outline trials. Placement buffers every wire longer than 700 um.
set max_wire_length 700   ;# um
set strong_outputs {}   ;# port pattern and buffer

# CLOCK TREE
# The kit's fanout limit of 8 also binds the clock tree leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.40   ;# ns, within a level
# The banks' read clocks lead the pair and uplink return registers, because the read from
# B_CLK through the pair select leaves about 0.2 ns of the cycle.
set clock_leads {u_dm_xbar.u_bank*.u_macro/B_CLK 0.5}   ;# pin pattern and lead in ns
# In shift mode the scan tree reaches each partition's rx_clk port 0.1 to 0.3 ns after its
# core_clk port at the fast corner (0.3 to 0.7 ns at the slow one), so no delay cell goes ahead
# of the rx muxes' scan inputs. With the cell that r08 needed, when the rx port came 0.3 ns
# early, a path from the core domain into the rx domain missed hold by 0.015 ns in flat timing
# (r13), while the reverse path kept 0.36 ns.
set scan_mux_delays {}   ;# pin pattern and cell pairs
set shift_port_lateness {}   ;# port and ns
set hold_margin 0.10   ;# ns, the bank inputs need it at the fast corner

# ROUTING REPAIR
set route_setup_margin 0.05
# Sign-off's extraction of the routed top read a median 1.19 times the slew that the global
# routes gave, and 1.6 times at the 90th percentile (r16, the 1,305 pins over 1 ns whose driver
# stayed), and 1.0 to 1.6 times their load. The repair at global routing keeps 20% of each limit
# in hand, which covers the median, and the ECO repairs what is left to 15% on the extraction.
# At 40% the hold repair that follows it added 1,815 buffers at a density of 0.56, against 518
# at 20%, most of them on the bank inputs where the wires were already short of tracks (r17).
set route_design_margin 20   ;# percent of each slew and capacitance limit
set antenna_diode sg13g2_antennanp
set antenna_margin 10   ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Shift-mode hold keeps the clock tree stage's margin, because flat timing over both levels
# reads the partition's shift hold about 0.08 ns lower than the partition alone. A shift-mode
# hold buffer at the fast corner costs about twice its delay at the slow one, so nets within
# the guard of functional setup get none.
set eco_setup_margin 0.02        ;# ns
# The functional pass times on OpenROAD's extraction, as sign-off does: the top's long wires read
# 0.2 to 1.2 ns later there than on the layout tool's (r12). The partition's short wires agree
# within its margin (sign-off +1.11 ns against the flow's +1.17 ns, r12).
set eco_openroad_parasitics 1
# A round after the first repairs setup on the routed wires, where the incremental estimate read
# 0.07 ns better than the wires that the router then drew (r12).
set eco_reroute_setup_margin 0.10   ;# ns
set eco_hold_margin 0.02         ;# ns, functional mode
set eco_shift_hold_margin 0.10   ;# ns
set eco_func_guard 0.5           ;# ns of functional setup slack
set eco_design_margin 15         ;# percent of each slew and capacitance limit

# GLOBAL ROUTING
# Less of Metal2 and Metal3 is offered to the global router, because the cell pins and the
# detailed router's way into them crowd those layers.
set routing_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
# Metal5 is the only signal layer over a bank, and the via stacks from its Metal4 supply pins to
# the TopMetal1 straps stand on it. With the stock adjustment there, detailed routing left 8 to 41
# Metal5 spacing violations over banks 0 and 7 after every round and asked for fewer wires over
# the blocks (r17). Global routing takes half of Metal5's tracks over a bank.
set macro_adjustments {RM_IHPSG13_2P_512x32_c2_bm_bist Metal5 0.5}   ;# master, layer, adjustment

# PICTURE
set image_width 1000   ;# pixels, enough to show the cells

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
}
set scan_enable_port scan_en
set scan_chains {
    16 tx_clk
    17 core_clk
    18 core_clk
    19 core_clk
    20 core_clk
    21 core_clk
    22 core_clk
    23 core_clk
}
