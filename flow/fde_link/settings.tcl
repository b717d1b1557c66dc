# DESIGN
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partitions {}
set test_clock_ports {}

# FLOORPLAN
# At CONTEXTS = 12 the placed cells take about 627,600 um2 (500,700 from synthesis, with scan,
# ties and repair), which needs 1,012,000 um2 of rows at 62%. The box stays at 1,500 x 782.46 um,
# because a larger one no longer fits the top's legs and channels, so the rows are as large as
# the box allows. The core reaches the die on three sides and keeps one row free under the north
# side, where the SerDes pins on Metal4 would short to the supply vias of a row at the edge (four
# router violations in r15). With the SRAM band of 1,425.7 x 139.9 um with its halos, the rows
# hold 968,200 um2. The long side stays as short as the SRAM band allows, because in the top it
# sets the height of the north-east leg and so the width that the elbow can have under the area
# cap.
set die_area {0 0 1500 782.46}
set core_area {0 0 1500 778.68}
set utilization_target 62.0
set utilization_band {57.0 65.0}

# MACROS
# The SRAM signal pins all lie on the macro's south edge, so MX turns them north to the logic.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_orient MX
set sram_gap 10.0
# The SRAMs are 136.97 um tall, so a halo of 2.5 um over the pin edge ends inside the row that
# the SRAM top already cuts. It routes without a violation and gives a row more than 5 um.
set macro_halo {10.0 2.5}   ;# x y, kept free of standard cells

# PINS
set serdes_order {rx_clk serdes_rx_data serdes_tx_data tx_clk}
set serdes_pin_start 300.0   ;# from the west end of the north side
set serdes_pin_pitch 2.88
set serdes_pin_layer Metal4
# The hop frame labels and the transmit offset come last, so that every older core-side pin keeps
# the place and the layer that the top's routing was built around. Inserted among the dl_* and
# hop_* pins, the labels moved the pins after them by an odd count, swapping Metal3 and Metal5 for
# about 80 of them, and the top's global routing then overflowed across the bank field (r14).
set core_pin_order {ul_rd_data ul_* dl_rd_addr dl_rd_dfe dl_rd_en dl_rd_hop dl_rd_hop_ctx
    dl_rd_hop_link dl_rd_hop_mark dl_rd_tag dl_wr_* dfe_* hop_in_ctx hop_in_data hop_in_drop
    hop_in_mark hop_in_valid core_clk tmg_* link_* cfg_* *_rst_n test_mode scan_*
    dl_rd_hop_frame hop_in_frame hf_align tx_offset hop_hold}
set core_pin_start 20.16     ;# from the south end of the east side
set core_pin_pitch 0.42
set core_pin_layers {Metal3 Metal5}
set pin_size {0.2 1.0}

# POWER GRID
set rail_width 0.44
set strap_metal5 {1.6 15.12}      ;# width pitch, over the SRAMs only
set strap_metal5_offset 4.0
set strap_topmetal1 {3.0 60.0}    ;# width pitch; the top lays its TopMetal2 on this pitch
set strap_topmetal1_offset 15.0
set supply_pin_layer TopMetal1

# ROUTING
set signal_layers {Metal2 Metal5}   ;# Metal1 holds the cell pins and rails
set clock_layers {Metal2 Metal5}

# PLACEMENT
set placement_scripts {}
set place_density 0.70
# The transmit lanes run up to 1.6 mm to the notch pins at the top.
set strong_outputs {serdes_tx_data* sg13g2_buf_8}   ;# port pattern and buffer

# CLOCK TREE
# The kit's fanout limit of 8 also binds the clock tree leaves.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.25   ;# ns, leaves the top 0.55 ns of the 0.8 ns across the hierarchy
set clock_leads {}   ;# pin pattern and lead in ns
set scan_mux_delays {}   ;# pin pattern and cell
# In shift mode the top's trees bring scan_clk to the tx_clk and rx_clk pins up to 0.44 and
# 0.35 ns later than to core_clk at the fast corner, where the partition alone clocks its three
# ports together (plan, Clock structure). The shift-mode hold repairs take these as late source
# latencies of the ports, so that paths from core_clk into tx_clk and rx_clk keep their margin
# over both levels.
set shift_port_lateness {tx_clk 0.45 rx_clk 0.35}   ;# port and ns
set hold_margin 0.10   ;# ns, the SRAM inputs need it at the fast corner

# ROUTING REPAIR
set route_setup_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10   ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Shift-mode hold keeps the clock tree stage's margin, because flat timing over both levels
# reads the partition's shift hold about 0.08 ns lower than the partition alone. A shift-mode
# hold buffer at the fast corner costs about twice its delay at the slow one, so nets within
# the guard of functional setup get none.
set eco_setup_margin 0.02        ;# ns
set eco_hold_margin 0.02         ;# ns, functional mode
set eco_shift_hold_margin 0.10   ;# ns
set eco_func_guard 0.5           ;# ns of functional setup slack
set eco_design_margin 15         ;# percent of each slew and capacitance limit

# GLOBAL ROUTING
# Less of Metal2 and Metal3 is offered to the global router, because the cell pins and the
# detailed router's way into them crowd those layers.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# LANE CHANNELS
set lane_channels {}
set routing_channels {}

# PICTURE
set image_width 500   ;# pixels

# SCAN
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
}
set scan_enable_port scan_en
set scan_chains {
    0 rx_clk
    1 tx_clk
    2 core_clk
    3 core_clk
}
