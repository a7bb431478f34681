# Pins by edge

set block [ord::get_db_block]
set core [$block getCoreArea]

# Group the ports
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        s_* { lappend west_pins $name }
        r_* { lappend east_pins $name }
        clk { }
        default { lappend south_pins $name }
    }
}

# A grade that takes another layout's place copies its pins, by name, layer and shape
if {$pin_reference ne ""} {
    source flow/pins_from_def.tcl
    return
}

# Put clk in the middle of the south edge, on a track
set pitch [units $track_pitch_x]
set clock_x [microns [snap_up [expr {([$core xMin] + [$core xMax]) / 2}] $pitch [$core xMin]]]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -pin_size {0.30 1.20} -force_to_die_boundary

# Spread the rest along their edges
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*
exclude_io_pin_region -region top:*
exclude_io_pin_region -region bottom:[expr {$clock_x - 10.0}]-[expr {$clock_x + 10.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 \
    -corner_avoidance $pin_corner_avoidance {*}$pin_options
