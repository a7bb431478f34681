# Vicuna-SMA release 1.3 settings: the 133 MHz grade with spare cells

# Everything of the grade stays: pins, outline, macro columns, read registers and macro clock lead
source flow/settings_133.tcl

# Spare cells for metal-only changes, set from the grade's netlist before any change is known
# (specification, "Release 1.3: spare cells", spare plan; the derivation is in the run record of the plan).
# A cluster: the design's own scan flop with reset, the inverters and buffers that repair uses,
# and one of each of the most used gate functions, with a 2:1 mux.
set spare_cluster_mix {
    sg13g2_sdfrbp_1 2
    sg13g2_inv_1 4 sg13g2_inv_2 2 sg13g2_buf_1 4 sg13g2_buf_2 2
    sg13g2_nand2_1 1 sg13g2_nand3_1 1 sg13g2_nor2_1 1
    sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
}
# A channel group, at each end of every macro channel: a smaller set of the same kinds
set spare_channel_mix {
    sg13g2_sdfrbp_1 1
    sg13g2_inv_1 2 sg13g2_buf_1 1
    sg13g2_nand2_1 1 sg13g2_nor2_1 1
}
# Cluster grid pitch in x and y (um); a grid point inside a macro or its halo gets no cluster
set spare_pitch {225.0 225.0}
# A cluster that meets a keep-out moves to the nearest free place within this distance of its grid point (um)
set spare_search 100.0
# Rows a cluster or group takes
set spare_rows 3
# Every input of a spare is tied low through tie cells of the spares' own, at most this many pins each
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# Depth of the band in front of the pins on an edge that holds pins (um)
set spare_pin_front 30.0
# Cap on the spare area (um2) and the band of starting utilization with the spares counted
set spare_area_cap 10000.0
