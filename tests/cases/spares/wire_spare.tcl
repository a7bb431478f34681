# Bad case of the spare check: one spare inverter wired into the logic

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Pick the first spare inverter, or the first that a change left unused
set spare_name spare_c00_inv_1_0
if {[info exists ::env(USED_SPARES)]} {
    set used {}
    set channel [open $::env(USED_SPARES)]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(#|$)} $line]} { lappend used [lindex [split [string trim $line]] 0] }
    }
    close $channel
    set spare_name ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_*_inv_1_* $name] && $name ni $used
                && ($spare_name eq "" || [string compare $name $spare_name] < 0)} {
            set spare_name $name
        }
    }
}
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} { error "no spare inverter '$spare_name' in $::env(LAYOUT_ODB)" }

# Pick a logic cell with a driven input
set victim ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
    set victim [$inst findITerm A]
    if {[$victim getNet] ne "NULL"} break
}
set logic_net [$victim getNet]
puts "Wiring [$spare getName] between [$logic_net getName] and [[$victim getInst] getName]/A"

# Feed the spare from the logic net and drive the cell's pin from the spare
$spare setDoNotTouch 0
set input [$spare findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $logic_net
$victim disconnect
set new_net [odb::dbNet_create $block spare_wired_net]
[$spare findITerm Y] connect $new_net
$victim connect $new_net
write_db $::env(BAD_ODB)
