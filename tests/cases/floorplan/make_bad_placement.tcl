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
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
    puts "Turned [$inst getName] to R180"
    break
}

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

write_def $::env(BAD_DEF_OUT)
