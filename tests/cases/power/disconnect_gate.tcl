# Bad case of the clock split: one unit gate taken off clk

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# Find the gate and its clock pin
set gate_name [expr {[info exists ::env(BAD_GATE)] ? $::env(BAD_GATE) : "u_svd.u_clock_gate.u_cell"}]
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
    error "no clock gate '$gate_name' in $::env(LAYOUT_ODB)"
}
set pin [$gate findITerm CLK]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "$gate_name has no connected CLK pin"
}

# Disconnect it and keep the rest of the layout
set net [$pin getNet]
$gate setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
puts "Disconnected $gate_name/CLK from [$net getName]"
write_db $::env(BAD_ODB)
