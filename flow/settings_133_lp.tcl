# Vicuna-SMA release 1.5 and 1.6 settings: release 1.3's with a root clock gate

# Everything of release 1.3 stays: pins, outline, macro columns, read registers, macro clock lead and spares
source flow/settings_133_spare.tcl

# Release 1.6's first synthesis left the starting utilization 0.04 points over the band of 53% plus or minus
# half a point, so the spare clusters give way evenly and by the fewest cells: one spare flop each, 1,655 um2.
# With the catch register's synthesis the whole plan would sit 0.01 point inside the band, so they stay so.
set spare_cluster_mix {
    sg13g2_sdfrbp_1 1
    sg13g2_inv_1 4 sg13g2_inv_2 2 sg13g2_buf_1 4 sg13g2_buf_2 2
    sg13g2_nand2_1 1 sg13g2_nand3_1 1 sg13g2_nor2_1 1
    sg13g2_a21oi_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1
}

# Scan: the status receiver's core reset has a catch register in front of its two stages
set scan_catch_stages 1

# Root clock gate, fixed above the clk pin
set root_gate_instance u_root_gate.u_cell

# Regions of the always-on sinks (x0 y0 x1 y1 over the die, um): the capture's in the west strip beside
# s_valid, the sequencer's and the synchronizers' in the centre, north of the clk pin
set always_on_regions 1
set always_on_west {20.0 230.0 118.0 530.0}
set always_on_centre {1120.0 520.0 1270.0 670.0}

# Skew bound of the tree (ns): the root gate adds a stage to every unit's branch, and balancing
# the always-on sinks against it under release 1.3's 0.2 ns took about 200 delay buffers more,
# which toggle at full load
set cts_max_skew 0.3
