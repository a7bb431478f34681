# ECO logic and placement of release 1.1

source flow/eco1_common.tcl
read_db $start_dir/final.odb
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Time release 1.0 on its own parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
report_corners $flow_dir/eco1_start.rpt
sram_hold $flow_dir/eco1_start_sram_hold.txt

# Note the cells and nets of release 1.0
set channel [open $flow_dir/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
    if {[filler $inst]} continue
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
set start_pins [net_pins]

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}

proc pin {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    return $iterm
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Collect the nets in front of a pin, nearest first
proc fanin {iterm depth} {
    set nets [list [$iterm getNet]]
    set front $nets
    for {set level 1} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            set source [driver $net]
            if {$source eq "" || [[[$source getInst] getMaster] getName] eq $::scan_cell} continue
            foreach input [[$source getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ni $nets} {
                    lappend nets [$input getNet]
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

# Name a pin or port for the timer
proc timer_pin {name} {
    expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
}

proc net_pin {net} {
    set source [driver $net]
    if {$source eq ""} { return [get_ports [[lindex [$net getBTerms] 0] getName]] }
    get_pins [string map {\\ {}} [[$source getInst] getName]]/[[$source getMTerm] getName]
}

# Evaluate nets under constant pins and ports
proc values {nets case} {
    foreach {name value} $case { set_case_analysis $value [timer_pin $name] }
    set values [lmap net $nets { sta::pin_sim_logic_value [net_pin $net] }]
    foreach {name value} $case { unset_case_analysis [timer_pin $name] }
    return $values
}

# Find the net that decodes the first case alone
# It is the nearest net in front of the pin that is 1 in the first case and 0 in the others.
proc decode {iterm cases} {
    set nets [fanin $iterm 4]
    set columns [lmap case $cases { values $nets $case }]
    set want [concat 1 [lrepeat [expr {[llength $cases] - 1}] 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        if {[lmap column $columns { lindex $column $index }] eq $want} { return [lindex $nets $index] }
    }
    error "no net in front of [[$iterm getInst] getName] decodes the first case alone"
}

# Find the select that holds a register
# It is the net paired with the register's own output in an AND term in front of D.
proc hold_select {flop} {
    set q [[$flop findITerm Q] getNet]
    foreach net [fanin [$flop findITerm D] 3] {
        set source [driver $net]
        if {$source eq ""} continue
        set gate [$source getInst]
        foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
            set term [$gate findITerm $first]
            if {$term ne "NULL" && [$term getNet] eq $q} {
                return [[$gate findITerm $second] getNet]
            }
        }
    }
    error "no hold term in front of [$flop getName]"
}

# Find the next stop on a scan chain
proc chain_next {flop} {
    set nets [list [[$flop findITerm Q] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[output $inst] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
    }
    if {[llength $found] != 1} { error "[$flop getName] feeds [llength $found] scan inputs" }
    return [lindex $found 0]
}

# Choose the counterpart bit nearest a cell
# Bits whose clock, reset and scan enable nets can take another load come first.
proc counterpart {register anchor} {
    lassign [[cell $anchor] getLocation] ax ay
    set ranked {}
    for {set bit 0} {[set inst [$::block findInst "$register\[$bit\]\$_DFFE_PP0P_"]] ne "NULL"} {incr bit} {
        lassign [$inst getLocation] x y
        set full 0
        foreach name {CLK RESET_B SCE} {
            set loads 0
            foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads >= $::fanout_limit} { set full 1 }
        }
        lappend ranked [list $full [expr {abs($x - $ax) + abs($y - $ay)}] $inst]
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0] full distance chosen
    if {$full} {
        puts "ECO: every bit of $register has $::fanout_limit loads on its clock, reset or scan enable net"
    }
    return $chosen
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc beside {master name other} {
    add_cell $master $name {*}[$other getLocation]
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Put a gate in front of a pin
proc gate_before {load master name through inputs} {
    set old [$load getNet]
    set gate [beside $master $name [$load getInst]]
    connect [$gate findITerm $through] $old
    foreach {term net} $inputs { connect [$gate findITerm $term] $net }
    set net [new_net ${name}_out]
    connect [output $gate] $net
    connect $load $net
    return $gate
}

# Add a register beside its counterpart
# It loads when the counterpart loads and follows it on its scan chain.
proc add_register {name counterpart data} {
    set flop [beside $::scan_cell $name $counterpart]
    foreach term {CLK RESET_B SCE} {
        connect [$flop findITerm $term] [[$counterpart findITerm $term] getNet]
    }
    set q [new_net [regsub {\$.*} $name {}]]
    connect [$flop findITerm Q] $q

    set stem eco1_[string map {. _} [regsub {^u_} [regsub {\$.*} $name {}] {}]]
    set mux [beside sg13g2_mux2_1 ${stem}_mux $flop]
    connect [$mux findITerm S] [hold_select $counterpart]
    connect [$mux findITerm A0] $data
    connect [$mux findITerm A1] $q
    set next [new_net ${stem}_next]
    connect [$mux findITerm X] $next
    connect [$flop findITerm D] $next

    set follower [chain_next $counterpart]
    connect [$flop findITerm SCD] [$follower getNet]
    if {[string match *dbBTerm $follower]} {
        $follower disconnect
        $follower connect $q
        puts "ECO: $name now ends its scan chain at [$follower getName]"
    } else {
        connect $follower $q
    }
    return $flop
}

# Prove a fact of the logic by constant propagation
proc expect {what case pin value} {
    set net [[pin {*}[split $pin /]] getNet]
    set got [values [list $net] $case]
    if {$got ne $value} { error "$pin is $got, not $value, on $what" }
    puts "ECO: $pin is $value on $what"
}

# Describe an APB transfer
# A read is taken in its setup phase and a write in its access phase.
proc apb {address write} {
    set case {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend case apb_paddr\[$bit\] [expr {($address >> $bit) & 1}]
    }
    lappend case apb_psel 1 apb_pwrite $write u_apb_regs.apb_active_q\$_DFF_PP0_/Q 1 u_apb_regs.apb_pslverr\$_DFF_PP0_/Q 0
    if {$write} {
        lappend case apb_penable 1 u_apb_regs.apb_pready\$_DFF_PP0_/Q 1
    } else {
        lappend case apb_penable 0 u_apb_regs.apb_pready\$_DFF_PP0_/Q 0
    }
    return $case
}
set config 0x004
set id 0x00c
set status 0x008
set ctrl 0x000

# Buffer the unread data input of WINDOW at its port
set port [$block findBTerm apb_pwdata\[4\]]
set port_net [$port getNet]
if {[llength [$port_net getITerms]]} {
    error "apb_pwdata\[4\] is read in the start database"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set buffer [add_cell sg13g2_buf_1 eco1_input_apb_pwdata_4 [$box xMin] [[$block getCoreArea] yMin]]
connect [$buffer findITerm A] $port_net
set write_data [new_net eco1_apb_pwdata_4]
connect [$buffer findITerm X] $write_data

# Add CONFIG.WINDOW beside the CONFIG bit nearest its read-back register
set window_bit [counterpart u_apb_regs.average u_apb_regs.apb_prdata\[4\]\$_DFF_PP0_]
set window [add_register u_apb_regs.window\$_DFFE_PP0P_ $window_bit $write_data]
set window_q [[$window findITerm Q] getNet]

# Give WINDOW and its counterpart a clock leaf and a reset net of their own
# Every CONFIG bit's leaf buffer and reset net already drive the fanout limit,
# so a copy of the leaf buffer, fed from the same parent net, and a buffer on
# the reset net take the two registers. They stay on one clock net, on the
# same branch of the pclk tree.
set leaf [[driver [[$window_bit findITerm CLK] getNet]] getInst]
set clock_buffer [beside [[$leaf getMaster] getName] eco1_clkbuf_leaf_window $window_bit]
connect [$clock_buffer findITerm A] [[$leaf findITerm A] getNet]
set clock_net [new_net eco1_clknet_leaf_window]
$clock_net setSigType CLOCK
connect [$clock_buffer findITerm X] $clock_net
connect [$window_bit findITerm CLK] $clock_net
connect [$window findITerm CLK] $clock_net

set reset_buffer [beside sg13g2_buf_1 eco1_reset_window_buffer $window_bit]
connect [$reset_buffer findITerm A] [[$window_bit findITerm RESET_B] getNet]
set reset_net [new_net eco1_reset_window]
connect [$reset_buffer findITerm X] $reset_net
connect [$window_bit findITerm RESET_B] $reset_net
connect [$window findITerm RESET_B] $reset_net

# Find the read strobes of CONFIG and ID
set read_config [decode [pin u_apb_regs.apb_prdata\[1\]\$_DFF_PP0_ D] \
    [list [apb $config 0] [apb $id 0] [apb $status 0] [apb $ctrl 0] [apb $config 1]]]
set read_id [decode [pin u_apb_regs.apb_prdata\[16\]\$_DFF_PP0_ D] \
    [list [apb $id 0] [apb $config 0] [apb $status 0] [apb $ctrl 0] [apb $id 1]]]
puts "ECO: CONFIG is read through [$read_config getName] and ID through [$read_id getName]"

# Read WINDOW back and change ID
gate_before [pin u_apb_regs.apb_prdata\[4\]\$_DFF_PP0_ D] sg13g2_a21o_1 eco1_read_window B1 \
    [list A1 $read_config A2 $window_q]
gate_before [pin u_apb_regs.apb_prdata\[0\]\$_DFF_PP0_ D] sg13g2_nor2b_1 eco1_read_id_0 B_N [list A $read_id]
gate_before [pin u_apb_regs.apb_prdata\[1\]\$_DFF_PP0_ D] sg13g2_or2_1 eco1_read_id_1 A [list B $read_id]

# Copy WINDOW per interval and record
# Each copy sits beside the bit of its counterpart nearest the logic it feeds.
set interval_bit [counterpart u_sequencer.interval_average u_capture.window\[15\]\$_DFF_PP0_]
set interval [add_register u_sequencer.interval_window\$_DFFE_PP0P_ $interval_bit $window_q]
set interval_q [[$interval findITerm Q] getNet]
set record_bit [counterpart u_sequencer.record_average u_formatter.r_data_q\[19\]\$_DFFE_PP0P_]
set record [add_register u_sequencer.record_window\$_DFFE_PP0P_ $record_bit $interval_q]
set record_q [[$record findITerm Q] getNet]

# Select the flat coefficient 0x8000
for {set bit 0} {$bit < 16} {incr bit} {
    set load [pin u_capture.window\[$bit\]\$_DFF_PP0_ D]
    if {$bit == 15} {
        gate_before $load sg13g2_or2_1 eco1_window_flat_$bit A [list B $interval_q]
    } else {
        gate_before $load sg13g2_nor2b_1 eco1_window_flat_$bit B_N [list A $interval_q]
    }
}

# Put WINDOW into bit 19 of the header
# The header bit is 0 in release 1.0, so the register's D is 0 while
# header_valid is high and an OR with the term brings WINDOW in.
set header_valid [[pin u_sequencer.header_valid\$_DFF_PP0_ Q] getNet]
set header_bit u_formatter.r_data_q\[19\]\$_DFFE_PP0P_
expect "a header" [list u_sequencer.header_valid\$_DFF_PP0_/Q 1] $header_bit/D 0
gate_before [pin $header_bit D] sg13g2_a21o_1 eco1_header_window B1 [list A1 $header_valid A2 $record_q]
global_connect

# Check the new logic
set window_q_pin u_apb_regs.window\$_DFFE_PP0P_/Q
set interval_q_pin u_sequencer.interval_window\$_DFFE_PP0P_/Q
set record_q_pin u_sequencer.record_window\$_DFFE_PP0P_/Q
expect "a read of ID" [apb $id 0] u_apb_regs.apb_prdata\[0\]\$_DFF_PP0_/D 0
expect "a read of ID" [apb $id 0] u_apb_regs.apb_prdata\[1\]\$_DFF_PP0_/D 1
expect "a read of CONFIG with WINDOW set" [concat [apb $config 0] [list $window_q_pin 1]] \
    u_apb_regs.apb_prdata\[4\]\$_DFF_PP0_/D 1
expect "a write of CONFIG with bit 4 set" [concat [apb $config 1] [list apb_pwdata\[4\] 1]] \
    u_apb_regs.window\$_DFFE_PP0P_/D 1
expect "a flat interval" [list $interval_q_pin 1] u_capture.window\[15\]\$_DFF_PP0_/D 1
expect "a flat interval" [list $interval_q_pin 1] u_capture.window\[0\]\$_DFF_PP0_/D 0
expect "the header of a flat record" [list u_sequencer.header_valid\$_DFF_PP0_/Q 1 $record_q_pin 1] $header_bit/D 1

# Buffer the new nets alone
# Every cell and net of release 1.0 is held, so that the repair buffers and
# sizes only what the ECO adds.
set new_nets {}
foreach net [$block getNets] {
    if {![dict exists $start_pins [$net getName]]} { dict set new_nets [$net getName] 1 }
}
hold_all_but $new_nets
estimate_parasitics -placement
set inst_names [names [$block getInsts]]
set net_names [names [$block getNets]]
repair_design
release_all
adopt $inst_names $net_names

# Place every added cell
set added_cells {}
foreach inst [$block getInsts] {
    if {[added $inst]} { lappend added_cells $inst }
}
place_new $added_cells

# Compare the clock net of each new register with its counterpart's
foreach {register counterpart} [list $window $window_bit $interval $interval_bit $record $record_bit] {
    set own [[$register findITerm CLK] getNet]
    set other [[$counterpart findITerm CLK] getNet]
    puts [format "Clock of %-46s %s" [$register getName] [$own getName]]
    puts [format "Clock of %-46s %s" [string map {\\ {}} [$counterpart getName]] [$other getName]]
    if {$own ne $other} { error "[$register getName] is not clocked with [$counterpart getName]" }
}

# List the cells added and the nets unrouted
set changed [unroute_changed $start_pins]
puts "ECO: [llength $added_cells] cells added"
list_cells $added_cells
puts "ECO: [llength $changed] release 1.0 nets with new pins, unrouted"
foreach name $changed {
    puts "  $name"
}

write_db $flow_dir/eco1_place.odb
write_verilog -remove_cells $fill_cells $flow_dir/eco1_place.v
