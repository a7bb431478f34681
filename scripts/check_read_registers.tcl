# Read register check of vicuna_sma

source flow/settings.tcl
source flow/views.tcl
set layout $::env(LAYOUT_DEF)
set limit [expr {[info exists ::env(READ_REGISTER_DISTANCE)] ? $::env(READ_REGISTER_DISTANCE) : 40.0}]
if {![file readable $layout]} {
    puts "READ REGISTER CHECK FAIL: $layout is missing"
    exit 1
}

foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "Checking the read registers of $layout, at most $limit um from their DOUT pins"

# Each DOUT pin that is read drives one scan flop alone, near the pin
set problems 0
set checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set farthest 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_DOUT\[} $pin_name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {![llength $loads]} continue
        incr count
        set cell [[lindex $loads 0] getInst]
        set master [[$cell getMaster] getName]
        if {[llength $loads] != 1 || ![string match sg13g2_sdfrbp* $master]} {
            puts "  FAIL [$inst getName]/$pin_name drives [llength $loads] pins, the first on $master [$cell getName]"
            incr problems
            continue
        }
        set pin_box [$iterm getBBox]
        set cell_box [$cell getBBox]
        set distance [expr {(abs(([$cell_box xMin] + [$cell_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0)
            + abs(([$cell_box yMin] + [$cell_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)) / $units}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $limit} {
            puts [format "  FAIL %s/%s: read register %.1f um from the pin" [$inst getName] $pin_name $distance]
            incr problems
        }
    }
    incr checked $count
    puts [format "  %-36s %3d read DOUT pins, farthest register %.1f um" [$inst getName] $count $farthest]
}
if {!$checked} {
    puts "READ REGISTER CHECK FAIL: no macro DOUT pin is read"
    exit 1
}
if {$problems} {
    puts "READ REGISTER CHECK FAIL: $problems DOUT pins"
    exit 1
}
puts "READ REGISTER CHECK PASS: $checked DOUT pins, each on one register within $limit um"
