# CLOCKS
create_clock -name core_clk -period 8.000 [get_ports core_clk]
create_clock -name rx_clk0 -period 16.276 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 16.276 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 16.276 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 16.276 [get_ports rx_clk3]
create_clock -name tx_clk -period 16.276 [get_ports tx_clk]

set_clock_uncertainty -setup 0.240 [get_clocks core_clk]
set_clock_uncertainty -setup 0.488 [get_clocks {rx_clk* tx_clk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# FUNCTIONAL MODE
# Test mode low makes each clock mux pass its functional clock, and scan enable low keeps the
# chains out of the data paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SERDES RECEIVE
# The SerDes times its lanes at the pins, so these budgets count from each clock pin.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -min 1.000 [get_ports serdes_rx${lane}_data*]
    set_input_delay -clock rx_clk$lane -max 7.300 [get_ports serdes_rx${lane}_data*]
}

# SERDES TRANSMIT
# The negative minimum is the SerDes hold time of 0.8 ns.
set_output_delay -clock tx_clk -min -0.800 [get_ports serdes_tx*_data*]
set_output_delay -clock tx_clk -max 6.500 [get_ports serdes_tx*_data*]

# DFE PORT
set core [at_mean_arrival core_clk]
set dfe_inputs [get_ports dfe_* -filter "direction == input"]
set dfe_outputs [get_ports dfe_* -filter "direction == output"]
set_input_delay {*}$core -min 0.000 $dfe_inputs
set_input_delay {*}$core -max 4.200 $dfe_inputs
set_output_delay {*}$core -min 0.000 $dfe_outputs
set_output_delay {*}$core -max 4.200 $dfe_outputs

# REGISTER PORT AND FRAME PULSE
set south_inputs [get_ports {reg_* frame_pulse} -filter "direction == input"]
set south_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$core -min 0.000 $south_inputs
set_input_delay {*}$core -max 2.800 $south_inputs
set_output_delay {*}$core -min 0.000 $south_outputs
set_output_delay {*}$core -max 2.800 $south_outputs

# RESETS
# The reset pins only feed reset synchronizers and two-stage clears, here and in the partitions,
# so they are bounded like a crossing and have no hold requirement.
set resets [get_ports {core_rst_n rx_rst*_n tx_rst_n}]
set_max_delay 6.000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# The bound is the Gray-pointer limit of 6.0 ns from the launching flop to the first synchronizer
# stage, and hold does not apply between asynchronous clocks.

# Frame event toggle into tx_timing
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit timing status back to the core domain
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# SCAN PORTS
# Scan data is ignored while scan_en is low, so in this mode the chain ends are only bounded.
set_max_delay 6.000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
