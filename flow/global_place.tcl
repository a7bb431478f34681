# Global placement and scan chains

source flow/common.tcl
read_stage 2_scan
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Hold the read registers at their macro pins, where the settings ask for it
if {$read_registers_at_pins} {
    source flow/read_registers.tcl
}

# Place roughly, then stitch the chains by location
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl

# Place the pins and the cells for good
set pin_options {}
source flow/pins.tcl
global_placement -density $place_density -routability_driven -timing_driven

# Stop on an unconstrained endpoint
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoints} $setup_log]} {
    error "the constraints leave endpoints untimed"
}

write_db $flow_dir/3_global_place.odb
write_def $flow_dir/3_global_place.def
write_verilog $flow_dir/3_global_place.v
