# Final layout, netlist, parasitics and constraints

source flow/corners.tcl
read_stage 8_eco

# Fill the rows
# Plain fill cells only: the kit's decap cells break rule M1.b next to wires.
filler_placement $fill_cells
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
write_sdc $flow_dir/final.sdc

# Time each corner on extracted wires
extract_corners $flow_dir/final
report_corners $flow_dir/final.rpt
source scripts/clock_report.tcl
clock_report $flow_dir/final_clocks.rpt
