# CLOCKS
create_clock -name core_clk -period 8.000 [get_ports core_clk]
create_clock -name rx_clk -period 16.276 [get_ports rx_clk]
create_clock -name tx_clk -period 16.276 [get_ports tx_clk]

set_clock_uncertainty -setup 0.240 [get_clocks core_clk]
set_clock_uncertainty -setup 0.488 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# FUNCTIONAL MODE
# Test mode and scan enable are held low, so the reset synchronizers and clock gates work normally.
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

# SERDES LANE
# These ports keep the top's pin budgets, counted from this level's clock pins, because the top
# routes each lane's data beside its clock. The late side adds 1.0 ns for the top's wiring of
# lanes 0 and 3, which run along the die edge to the far partition.
set_input_delay -clock rx_clk -min 1.000 [get_ports serdes_rx_data*]
set_input_delay -clock rx_clk -max 8.300 [get_ports serdes_rx_data*]
set_output_delay -clock tx_clk -min -0.800 [get_ports serdes_tx_data*]
set_output_delay -clock tx_clk -max 7.500 [get_ports serdes_tx_data*]

# CORE SIDE
# Both sides of the boundary are registered. The top gets 5.0 ns of each 8 ns cycle for its
# clock-to-output and the route across the elbow, which leaves 2.76 ns here after uncertainty.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {tmg_hf hf_align tx_offset* hop_hold tmg_dl_slot cfg_* dfe_in_* hop_in_*} -filter "direction == input"]
set core_outputs [get_ports {cfg_* link_* dl_* ul_wr_* ul_rd_en ul_rd_addr* dfe_in_* hop_in_*} -filter "direction == output"]
set_input_delay {*}$core -min 0.000 $core_inputs
set_input_delay {*}$core -max 5.000 $core_inputs
set_output_delay {*}$core -min 0.000 $core_outputs
set_output_delay {*}$core -max 5.000 $core_outputs

# Uplink read data leaves a register beside bank 2N+1 in the top, so it gets the same 5.0 ns as
# the other core inputs. The earlier 7.1 ns came from B_DOUT itself and left too little room for
# hold repair at the fast corner.
set_input_delay {*}$core -min 0.000 [get_ports ul_rd_data*]
set_input_delay {*}$core -max 5.000 [get_ports ul_rd_data*]

# TRANSMIT TIMING
# The strobe, HFN and BFN leave registers of tx_timing in the top's south strip, up to 3 mm away.
set tx [at_mean_arrival tx_clk]
set_input_delay {*}$tx -min 0.000 [get_ports tmg_tx_*]
set_input_delay {*}$tx -max 10.000 [get_ports tmg_tx_*]

# RESETS
# The raw reset pins only feed reset synchronizers and two-stage clears, so they are bounded
# like a crossing and have no hold requirement.
set_max_delay 6.000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

# CROSSINGS
# Each bound below is the Gray-pointer limit of 6.0 ns from the launching flop to the first
# synchronizer stage. Hold does not apply between asynchronous clocks.

# Receive buffer write pointer and hyperframe mark into the core domain
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Receive buffer read pointer back to the write side
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Transmit buffer write pointer and mapper mark into the transmit domain
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]

# Transmit buffer read pointer and transmit status back to the core domain
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Receive hyperframe start into the round-trip delay capture
set_max_delay 6.000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]

# SCAN PORTS
# Chain 0 is clocked by rx_clk, chain 1 by tx_clk and chains 2 and 3 by core_clk. Timing the
# chain ends on their own clocks puts scan arcs into the partition's timing views, which the top
# needs in shift mode.
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$rx -min 0.000 [get_ports {scan_in[0]}]
set_input_delay {*}$rx -max 5.000 [get_ports {scan_in[0]}]
set_output_delay {*}$rx -min 0.000 [get_ports {scan_out[0]}]
set_output_delay {*}$rx -max 5.000 [get_ports {scan_out[0]}]
set_input_delay {*}$tx -min 0.000 [get_ports {scan_in[1]}]
set_input_delay {*}$tx -max 5.000 [get_ports {scan_in[1]}]
set_output_delay {*}$tx -min 0.000 [get_ports {scan_out[1]}]
set_output_delay {*}$tx -max 5.000 [get_ports {scan_out[1]}]
set_input_delay {*}$core -min 0.000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 5.000 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core -min 0.000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 5.000 [get_ports {scan_out[2] scan_out[3]}]
