# Scan flops

source flow/common.tcl

read_db $flow_dir/1_floorplan.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set tie_master [[ord::get_db] findMaster $tie_high_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by the scan flop, under the same name and nets
set swapped 0
set tied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    # Tie an unused reset inactive
    if {![dict exists $nets RESET_B]} {
        set tie [odb::dbInst_create $block $tie_master ${name}_reset_tie]
        set net [odb::dbNet_create $block ${name}_reset_high]
        [$tie findITerm L_HI] connect $net
        [$scan findITerm RESET_B] connect $net
        incr tied
    }
    incr swapped
}
puts "Swapped $swapped flip-flops for $scan_cell, tied $tied resets"

# Give each tie its own cell and hook up the supplies again
repair_tie_fanout $tie_high_cell/L_HI
repair_tie_fanout $tie_low_cell/L_LO
global_connect

write_db $flow_dir/2_scan.odb
