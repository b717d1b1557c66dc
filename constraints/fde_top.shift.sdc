# CLOCKS
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# SHIFT MODE
# Test mode makes every clock mux pass scan_clk and every internal reset follow its pin, and scan
# enable selects the chains.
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
# The tester drives and samples every data port on scan_clk, with 10 ns of the 40 ns cycle
# outside the block on each side.
set shift [at_mean_arrival scan_clk]
set data_inputs [get_ports {serdes_rx* dfe_* reg_* frame_pulse scan_in*} -filter "direction == input"]
set_input_delay {*}$shift -min 0.000 $data_inputs
set_input_delay {*}$shift -max 10.000 $data_inputs
set_output_delay {*}$shift -min 0.000 [all_outputs]
set_output_delay {*}$shift -max 10.000 [all_outputs]

# RESETS
# The tester holds every reset pin high while it shifts, so the pins are constants in this mode
# and the paths from them to the flops' reset pins are not timed.
set_case_analysis 1 [get_ports {core_rst_n rx_rst*_n tx_rst_n}]
