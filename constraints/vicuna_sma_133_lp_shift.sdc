# Vicuna-SMA release 1.6, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The tester holds scan_en, test_mode and both resets high while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# clk: scan chains 0 to 7
set shift_clock [at_mean_arrival clk]
set_input_delay {*}$shift_clock -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$shift_clock -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# clk: samples and records
# The functional data pins stay timed while the chains shift, so the data
# ports keep the same fifth of the period as the chains.
set_input_delay {*}$shift_clock -max 10.0 [get_ports {s_valid s_data[*]}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {s_valid s_data[*]}]
set_output_delay {*}$shift_clock -max 10.0 [get_ports {s_ready r_valid r_data[*]}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {s_ready r_valid r_data[*]}]

# pclk: scan chain 8
set bus_clock [at_mean_arrival pclk]
set_input_delay {*}$bus_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[8]}]

# pclk: APB
set_input_delay {*}$bus_clock -max 10.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$bus_clock -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Crossings between clk and pclk
# The functional crossings stay in the netlist while the chains shift. Each
# is held to one core period and has no hold check, as in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
