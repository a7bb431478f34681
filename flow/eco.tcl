# Repair of the routed layout

source flow/corners.tcl
read_stage 7_detail_route
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/7_detail_route_$corner.spef
}

# Repair what misses on the extracted wires, then route the changes
set misses 0
foreach corner {slow fast} {
    foreach side {max min} {
        if {[worst_slack -$side -scene $corner] < 0} { incr misses }
    }
}
incr misses [sta::max_slew_violation_count]
if {$misses} {
    puts "ECO: $misses kinds of miss to repair"
    set_routing_layers -signal $signal_layers -clock $signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    set block [ord::get_db_block]
    set before [lmap inst [$block getInsts] { $inst getName }]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $router_iterations -output_drc $flow_dir/8_eco_drc.rpt -verbose 1
    puts "ECO: [expr {[llength [$block getInsts]] - [llength $before]}] cells added"
    puts "Router violations: [detailed_route_num_drvs]"
} else {
    puts "ECO: nothing to repair"
}
global_connect
write_db $flow_dir/8_eco.odb

# Report on the wires as extracted before the repair
report_corners $flow_dir/8_eco.rpt
