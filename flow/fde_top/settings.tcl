# DESIGN
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {fde_link}
set test_clock_ports {scan_clk}

# FLOORPLAN
# The bounding box less the north-west notch, where the SerDes sits. The notch is kept free on
# every layer.
set die_area {0 0 2860 0 2860 3060 1200 3060 1200 1580 0 1580}
set core_area {2.4 3.78 2857.44 3.78 2857.44 3054.24 1202.4 3054.24 1202.4 1576.26 2.4 1576.26}
set notch {0 1580 1200 3060}
set notch_clearance 2.0
set utilization_target 62.0
set utilization_band {57.0 65.0}

# PARTITIONS
# South-west leg from the south: 20 um margin, u_link0, 50 um channel, u_link1, 50 um setback.
# North-east leg from the west: 50 um setback, u_link2, 50 um channel, u_link3, 100 um strip.
# MYR90 turns the partition's north side to the west and its east side to the south.
set partition_places {
    u_link0 {49.92 20.16 R0}
    u_link1 {49.92 800.1 R0}
    u_link2 {1250.4 1550.0 MYR90}
    u_link3 {2030.4 1550.0 MYR90}
}

# DELAY MEMORY BANKS
# Bank 2p holds link p's downlink rings and bank 2p+1 its uplink rings. Each pair faces its
# channel: the west bank turned R90 and the east one MXR90, so that equal bits face each other.
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_index_pattern {u_bank([0-9]+)}
set bank_channel 60.46
set bank_pairs {
    {1 3} {1710.0 80.0}
    {0 2} {2230.0 80.0}
    {5 7} {1710.0 785.49}
    {4 6} {2230.0 785.49}
}
set macro_halo {10.0 10.0}   ;# x y, kept free of standard cells

# PINS
# Lane pins follow the partitions' own pins. Lanes 0 and 3 are shifted to the ends of the
# notch edges, from where the top routes them to the far partition of their leg.
set lane_ports {
    {serdes_rx([0-9])_data} serdes_rx_data
    {serdes_tx([0-9])_data} serdes_tx_data
    {rx_clk([0-9])} rx_clk
}
set lane_shift {
    0 {west 10.08}
    3 {north 3050.0}
}
set notch_corner_port tx_clk
set notch_pin_setback 0.25
set east_pin_order {dfe_dl_valid dfe_dl_ready dfe_dl_tag0 dfe_dl_iq0 dfe_dl_tag1 dfe_dl_iq1
    dfe_ul_valid dfe_ul_ready dfe_ul_tag0 dfe_ul_iq0 dfe_ul_tag1 dfe_ul_iq1}
set east_pin_center 775.0
set east_pin_pitch 2.52
set south_pin_order {scan_in scan_out scan_en test_mode scan_clk *rst*_n core_clk frame_pulse reg_*}
set south_pin_start 1560.0
set south_pin_pitch 4.8
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set pin_size {0.2 1.0}

# POWER GRID
set rail_width 0.44
set strap_topmetal1 {3.0 60.0}    ;# width pitch, over the top's own logic and the banks
set strap_topmetal2 {5.0 60.0}    ;# width pitch, the partitions' TopMetal1 pitch
set feed_length 10.0              ;# supply pins at the ends of the TopMetal2 straps

# ROUTING
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
# The kit's fanout limit of 8 also binds the clock tree leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.40   ;# ns, within a level
set hold_margin 0.05

# GLOBAL ROUTING
# Less of Metal2 and Metal3 is offered to the global router, because the cell pins and the
# detailed router's way into them crowd those layers.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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
