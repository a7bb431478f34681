# Vicuna-SMA release 1.6, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# clk: samples on the west edge
set sample_clock [at_mean_arrival clk]
set_input_delay {*}$sample_clock -max 3.3 [get_ports {s_valid s_data[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {s_valid s_data[*]}]
set_output_delay {*}$sample_clock -max 3.3 [get_ports s_ready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports s_ready]

# clk: records on the east edge
set_output_delay {*}$sample_clock -max 4.2 [get_ports {r_valid r_data[*]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {r_valid r_data[*]}]

# clk: scan chains 0 to 7
# The scan flops time their scan data pins whatever scan_en holds, so the
# chain ports keep the shift budget, a fifth of their clock period.
set_input_delay {*}$sample_clock -max 1.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$sample_clock -max 1.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# pclk: APB on the south edge
set bus_clock [at_mean_arrival pclk]
set_input_delay {*}$bus_clock -max 18.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$bus_clock -max 18.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# pclk: scan chain 8
set_input_delay {*}$bus_clock -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_clock -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets
# The first stages of the reset synchronizers sample rst_n and presetn like
# any asynchronous input, and the two together clear every stage at once as
# the chip reset. Each carries a one-period bound instead of a port budget.
# Its input delay only gives the bound a launch in its own clock.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# ENABLE and the record toggle pass two-stage synchronizers and CONFIG is
# quasi-static, so each crossing is held to one core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
