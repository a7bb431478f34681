# ECO route and repair of release 1.1

source flow/eco1_common.tcl
read_db $flow_dir/eco1_place.odb
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route the nets without wires
proc route {report} {
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -droute_end_iter $::router_iterations -output_drc $report -verbose 1
    puts "Router violations: [detailed_route_num_drvs]"
}

# List the nets whose wires changed
proc rerouted {before} {
    set names {}
    dict for {name signature} [wire_signatures] {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            lappend names $name
        }
    }
    return $names
}

# Route the ECO
set start_wires [wire_signatures]
route $flow_dir/eco1_route_drc.rpt
extract_corners $flow_dir/eco1_route
report_corners $flow_dir/eco1_route_first.rpt

# Repair the new nets, and hold on the rerouted ones
# Sizes and buffers go on the nets that the ECO added. Hold buffers may also
# go on the nets of release 1.0 that the router changed, and on no other.
set new_nets {}
set routed_nets {}
foreach name [rerouted $start_wires] {
    if {[added_net [$block findNet $name]]} { dict set new_nets $name 1 }
    dict set routed_nets $name 1
}
set start_pins [net_pins]
set inst_names [names [$block getInsts]]
set net_names [names [$block getNets]]
global_route -start_incremental
hold_all_but $new_nets
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves
release_all
hold_all_but $routed_nets
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
release_all
set repairs [adopt $inst_names $net_names]
if {[llength $repairs]} {
    place_new $repairs
    unroute_changed $start_pins
}
global_route -end_incremental

# Route the repairs
if {[llength $repairs]} {
    puts "ECO: [llength $repairs] cells added by the repair"
    list_cells $repairs
    route $flow_dir/eco1_route_drc.rpt
} else {
    puts "ECO: the repairs added no cells"
}

# List the nets routed
set routed [rerouted $start_wires]
set old {}
set channel [open $flow_dir/eco1_rerouted.txt w]
foreach name $routed {
    if {[added_net [$block findNet $name]]} {
        puts $channel "new $name"
    } else {
        puts $channel "1.0 $name"
        lappend old $name
    }
}
close $channel
puts "ECO: [llength $routed] nets routed, [llength $old] of them from release 1.0:"
foreach name $old {
    puts "  $name"
}
set antennas [check_antennas -report_file $flow_dir/eco1_antennas.rpt]
puts "Antenna violations: $antennas"

write_db $flow_dir/eco1_route.odb
