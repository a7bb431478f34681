# Clock arrival of the always-on sinks and of those behind the root gate

source flow/corners.tcl
read_db $::env(LAYOUT_ODB)
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(LAYOUT_ODB)]_$corner.spef
}
set_propagated_clock [all_clocks]
source scripts/clock_report.tcl
set block [ord::get_db_block]
set root [$block findInst $root_gate_instance]
if {$root eq "NULL"} {
    error "no root clock gate $root_gate_instance"
}

# Climb from a clock net through buffers and gates to the clk port, noting the root gate on the way
proc behind_root {net} {
    global side root
    set name [$net getName]
    if {[info exists side($name)]} { return $side($name) }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        if {[llength [$net getBTerms]] == 0} { error "clock net $name has no driver" }
        set side($name) 0
        return 0
    }
    set inst [$driver getInst]
    if {$inst eq $root} {
        set side($name) 1
        return 1
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "[$inst getName] passes the clock from no input" }
    set side($name) [behind_root [$input getNet]]
    return $side($name)
}

# Sort every register and macro clock pin of clk
set groups(always-on) {}
set groups(behind) {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set iterm [$block findITerm "$cell/[get_property $pin lib_pin_name]"]
    if {$iterm eq "NULL"} { error "no pin $cell" }
    lappend groups([expr {[behind_root [$iterm getNet]] ? "behind" : "always-on"}]) $pin
}
if {![llength $groups(always-on)] || ![llength $groups(behind)]} {
    error "a group is empty: [llength $groups(always-on)] always-on, [llength $groups(behind)] behind the root gate"
}

# Report each group at each corner
set lines [list [format "%-6s %-6s %-10s %6s %8s %8s %8s %8s" Clock Corner Sinks Count "Min ns" "Mean ns" "Max ns" "Skew ns"]]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach group {always-on behind} {
        lappend lines [clock_report_row clk $corner $group [clock_report_arrivals [get_clocks clk] $corner $groups($group)]]
    }
}
set table [join $lines \n]
puts $table
set channel [open $::env(OUT) w]
puts $channel $table
close $channel
