# Deliberately bad placement for the floorplan check

source flow/settings.tcl
source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]

# Turn the first macro upside down, in place
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [[$inst getBBox] xMin]}] [expr {$origin_y + $y - [[$inst getBBox] yMin]}]
    puts "Turned [$inst getName] to R180"
    break
}

# Stretch the die by one row to the north
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]]
puts "Stretched the die to the north"

# Move s_valid to the north edge
set bpin [lindex [[$block findBTerm s_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
puts "Moved s_valid to the north edge"

# Break a scan chain at its tenth flop
set count 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
    if {[incr count] < 10} continue
    $scan_data disconnect
    puts "Cut the scan input of [$inst getName]"
    break
}

write_def $::env(BAD_DEF_OUT)
