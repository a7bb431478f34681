# Global route, timing repair and antennas

source flow/corners.tcl
read_stage 5_clock_tree

# Route on Metal2 to Metal5
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
hook global_route
tee -variable route_log {global_route -congestion_iterations 100 -congestion_report_file $flow_dir/6_congestion.rpt -verbose}
set overflow [regexp -all -inline {Overflow: [0-9]+ tracks} $route_log]
puts "Global route overflow: [expr {[llength $overflow] ? [lindex $overflow end] : {none}}]"
estimate_parasitics -global_routing
report_corners $flow_dir/6_global_route_first.rpt

# Repair on the routed wires, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
tee -variable route_log {global_route -end_incremental}
puts "Global route overflow after repair: [expr {[regexp {GRT-9010[^\n]*} $route_log line] ? $line : {none}}]"

# Cure the antennas that the routes make
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
global_connect
set antennas [check_antennas -report_file $flow_dir/6_antennas.rpt]
puts "Antenna violations after repair: $antennas"

estimate_parasitics -global_routing
report_corners $flow_dir/6_global_route.rpt
write_db $flow_dir/6_global_route.odb
