# Floorplan of vicuna_sma

source flow/common.tcl

read_verilog $::env(NETLIST)
link_design vicuna_sma

set block [ord::get_db_block]
remove_buffers

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Fit whole rows and sites into the fixed outline
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x [units $die_margin_west]
set core_y [units $die_margin_south]
set die_width [units $die_width]
set die_height [units $die_height]
set core_width [expr {$die_width - $core_x - [units $die_margin_east]}]
set core_height [expr {$die_height - $core_y - [units $die_margin_north]}]
if {$core_width % $site_width || $core_height % $row_height} {
    error "core [microns $core_width] x [microns $core_height] um is not a whole number of sites and rows"
}
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]

# Lay the die and the rows
# Rows are made here rather than by initialize_floorplan, which would snap the
# core to a multiple of the site from the die's corner and shift the margins.
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
for {set row 0} {$row < $rows} {incr row} {
    odb::dbRow_create $block ROW_$row $site $core_x [expr {$core_y + $row * $row_height}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_width
}
$block setCoreArea [odb::new_Rect $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%% (aim %.0f%%)" \
    [microns $core_width] [microns $core_height] [microns $die_width] [microns $die_height] \
    [expr {100.0 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}] \
    [expr {100.0 * $core_utilization}]]

# Lay tracks on the core's site grid
set pitch_x [units $track_pitch_x]
set pitch_y [units $track_pitch_y]
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
        -x_offset [microns [expr {$core_x % $pitch_x}]] -y_offset [microns [expr {$core_y % $pitch_y}]]
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the macros
source flow/macros.tcl

# Place the pins, again once the cells have places
set pin_options {}
source flow/pins.tcl

# Build the power grid and check that it reaches every macro pin
source flow/power_grid.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
