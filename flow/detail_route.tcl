# Detailed route

source flow/corners.tcl
read_stage 6_global_route

set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
hook detail_route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $router_iterations -output_drc $flow_dir/7_detail_route_drc.rpt -verbose 1

# Count what the router left
puts "Router violations: [detailed_route_num_drvs]"
set antennas [check_antennas -report_file $flow_dir/7_antennas.rpt]
puts "Antenna violations: $antennas"

write_db $flow_dir/7_detail_route.odb
