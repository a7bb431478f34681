# Bad case of the clock split: a logic input moved onto a clk leaf

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Find the leaf and the first NAND2 outside the spares
set leaf [$block findNet [expr {[info exists ::env(BAD_NET)] ? $::env(BAD_NET) : "clknet_leaf_18_clk"}]]
if {$leaf eq "NULL"} {
    error "no clock leaf net in $::env(LAYOUT_ODB)"
}
set victim ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
    set victim [$inst findITerm A]
    if {[$victim getNet] ne "NULL"} break
}

# Move its A input onto the leaf
set inst [$victim getInst]
$inst setDoNotTouch 0
$leaf setDoNotTouch 0
[$victim getNet] setDoNotTouch 0
$victim disconnect
$victim connect $leaf
puts "Moved [$inst getName]/A onto [$leaf getName]"
write_db $::env(BAD_ODB)
