# CLOCKS
# The top selects scan_clk behind every clock pin, so the one clock enters on all three ports.
create_clock -name scan_clk -period 40.000 [get_ports {core_clk rx_clk tx_clk}]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# SHIFT MODE
# Test mode makes every internal reset follow its pin, and scan enable selects the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every data port is timed on scan_clk. The top gets 12 ns of the 40 ns cycle on each side, its
# own pin budget of 10 ns plus 2 ns of wiring.
set shift [at_mean_arrival scan_clk]
set data_inputs [get_ports {serdes_rx_data* tmg_* hf_align tx_offset* hop_hold cfg_* ul_rd_data* dfe_in_* hop_in_* scan_in*} -filter "direction == input"]
set_input_delay {*}$shift -min 0.000 $data_inputs
set_input_delay {*}$shift -max 12.000 $data_inputs
set_output_delay {*}$shift -min 0.000 [all_outputs]
set_output_delay {*}$shift -max 12.000 [all_outputs]

# RESETS
# The tester holds every reset pin high while it shifts, so the pins are constants in this mode
# and the paths from them to the flops' reset pins are not timed.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n tx_rst_n}]
