# Global placement with the root clock gate at the clk pin

source flow/common.tcl
read_stage 2_scan
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Fix the root gate in the first row above the clk pin
# Every unit's clock passes this one cell, so its input wire from the pin is kept as short as a row allows.
set root [$block findInst $root_gate_instance]
if {$root eq "NULL"} {
    error "no root clock gate $root_gate_instance"
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set width [[$root getMaster] getWidth]
set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
$root setOrient [$row getOrient]
$root setLocation $x $row_y
$root setPlacementStatus FIRM
puts [format "Root gate %s at (%.2f, %.2f), clk pin at x = %.2f" $root_gate_instance [microns $x] [microns $row_y] \
    [microns $pin_x]]

# Find the always-on sinks: the clock pins that clk reaches through buffers alone, short of the root gate
# The registers behind the capture and record gates clock only while those gates are open, so they
# are left out and placed with their logic.
proc always_on_sinks {net root} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $root} continue
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
        }
        set master [[$inst getMaster] getName]
        lappend found $inst
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend found {*}[always_on_sinks $output $root]
        }
    }
    return $found
}

set sinks [always_on_sinks [$block findNet clk] $root]
puts "Always-on sinks: [llength $sinks] cells, [llength [lsearch -all -glob [lmap inst $sinks {[$inst getMaster] getName}] $clock_gate_cell]] of them clock gates"

# Keep the always-on sinks in two regions at the ends of the trunks, the capture in the west strip
# and the rest in the centre, so that the tree that runs in every cycle stays short.
if {$always_on_regions} {
    foreach {name box} [list west $always_on_west centre $always_on_centre] {
        set region($name) [odb::dbRegion_create $block always_on_$name]
        odb::dbBox_create $region($name) {*}[lmap value $box {units $value}]
        odb::dbRegion_setRegionType $region($name) INCLUSIVE
        set members($name) 0
    }
    foreach inst $sinks {
        set name [expr {[string match u_capture.* [$inst getName]] ? "west" : "centre"}]
        odb::dbRegion_addInst $region($name) $inst
        incr members($name)
    }
    puts "Region always_on_west: $members(west) cells in $always_on_west um"
    puts "Region always_on_centre: $members(centre) cells in $always_on_centre um"
}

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
