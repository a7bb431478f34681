# Vicuna-SMA layout settings

# Outline at RTL freeze
# The die is fixed in numbers, so that a change of synthesis cannot move it.
# The specification derives it from 53% starting utilization at 2:1.
set die_width 2391.04
set die_height 1195.58
set core_utilization 0.53
set core_aspect 2.0
set die_margin_west 20.0
set die_margin_east 20.0
set die_margin_south 10.0
set die_margin_north 10.0
set site_name CoreSite

# Tracks
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Routing layers
set signal_layers Metal2-Metal5
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_corner_avoidance 30.0

# Macros
set sample_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set accum_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set sample_pattern {u_sample_ram\\?\[([0-9]+)\\?\]}
set accum_pattern {u_accum_ram\\?\[([0-9]+)\\?\]}
set macro_halo 20.0
set sample_column_x 120.0
set centre_width 470.0
set east_strip_min 100.0
set south_channel 90.0
set macro_channel 110.0
# Narrowest gap that counts as a channel in front of a macro's pins, above two halos
set channel_min 60.0
# Orientation of each macro, south to north, and the gap below it
set sample_stack {{R0 south} {MX halo} {R0 channel} {MX halo} {R0 channel}}
set accum_stack {{R0 south} {MX halo} {R0 channel}}
# Partial blockages over channels: {column index} pairs, empty until congestion asks
set channel_blockages {{accum 1}}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 10.0
set sram_strap_layer Metal5
set sram_strap_width 3.0
set sram_strap_spacing 3.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Scan
set scan_cell sg13g2_sdfrbp_1
set scan_chains {clk 8 pclk 1}
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo

# Placement
set place_density 0.62

# Corners after placement
set fast_cell_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
# Sign-off spreads the extracted capacitance by 12% either way
set capacitance_spread {slow 1.12 fast 0.88}

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.2
set clock_gate_cell sg13g2_slgcp_1
set macro_clock_buffer sg13g2_buf_8
set scan_enable_fanout 8

# Timing repair
set setup_margin 0.05
set hold_margin 0.1

# Routing
set global_route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set router_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read registers at the macro pins: off for release 1.0, on for a faster grade
# Each macro's read data registers then stand in the rows in front of its
# DOUT pins, held there, and no buffer may go on a DOUT net.
set read_registers_at_pins 0
set read_register_rows 4

# Least clock lead of each macro over its read registers, slow and fast (ns), by label (A0, S0 and so on)
# Empty for release 1.0. Where a macro falls short by more than the margin, the
# clock tree stage puts buffers in front of its read registers.
set read_register_lead {}
set read_register_lead_margin {0.03 0.015}
set read_register_lead_cell sg13g2_buf_2
set read_register_lead_rounds 3

# Pins of another layout, in DEF, for a grade that must take its place: empty for release 1.0
set pin_reference ""

# A grade's own settings, read last, so that they override the above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
