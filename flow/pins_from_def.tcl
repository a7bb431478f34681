# Pins copied from another layout's DEF

# Read the reference's pins
set def_units [$block getDefUnits]
set channel [open $pin_reference]
set text [read $channel]
close $channel
if {![regexp "\nUNITS DISTANCE MICRONS $def_units ;" $text]} {
    error "$pin_reference does not count $def_units units to the micron"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$pin_reference has no PINS section"
}

# Turn a pin's shape by its orientation, as DEF places it
proc turn_point {x y orient} {
    switch -- $orient {
        N { list $x $y }
        W { list [expr {-$y}] $x }
        S { list [expr {-$x}] [expr {-$y}] }
        E { list $y [expr {-$x}] }
        default { error "pin orientation $orient is not handled" }
    }
}

# Copy each signal pin by name, layer and shape
# The supply pins are left to the power grid, which the same settings build.
set tech [[ord::get_db] getTech]
set copied 0
foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} { error "unparsed pin entry: $entry" }
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer_name x1 y1 x2 y2]} {
        error "pin $name has no shape in $pin_reference"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) ([NSEW])} $entry -> status px py orient]} {
        error "pin $name is not placed in $pin_reference"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $pin_reference is not a port of the design" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "layer $layer_name of pin $name is unknown" }
    lassign [turn_point $x1 $y1 $orient] ax ay
    lassign [turn_point $x2 $y2 $orient] bx by
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$px + min($ax, $bx)}] [expr {$py + min($ay, $by)}] \
        [expr {$px + max($ax, $bx)}] [expr {$py + max($ay, $by)}]
    # The database calls DEF's FIXED status FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr copied
}

# Every signal port must have its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin in $pin_reference" }
}
puts "Copied $copied pins from $pin_reference"
