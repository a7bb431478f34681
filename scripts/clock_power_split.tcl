# Idle power of the clk network by part

source flow/settings.tcl
source flow/views.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set design $::env(SPLIT_DESIGN)
set activity $::env(SPLIT_VCD)
set table_file $::env(SPLIT_TABLE)
set clock_port [expr {[info exists ::env(SPLIT_CLOCK)] ? $::env(SPLIT_CLOCK) : "clk"}]
set always_on_patterns [expr {[info exists ::env(SPLIT_ALWAYS_ON)] ? $::env(SPLIT_ALWAYS_ON) \
    : {u_sequencer* u_capture* u_core_reset_sync* u_root_gate*}}]
foreach file [list $design $activity] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

# Read the typical corner, the layout and the constraints
set view_corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$view_corner.lib
foreach macro [list $sample_macro $accum_macro] {
    read_liberty [macro_view lib ${macro}_$view_corner.lib]
}
read_db $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the cells by kind
# Tie cells count as constants, so a spare register whose clock is tied low is no sink.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists ::kinds($name)]} {
        return $::kinds($name)
    }
    set cell [get_lib_cells -quiet -of_objects [sta::db_to_sta_inst $inst]]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$cell eq ""} {
        set kind other
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $cell is_sequential]} {
        set kind register
    } elseif {[string match *tie* $name]} {
        set kind tie
    } else {
        set kind other
    }
    set ::kinds($name) $kind
    return $kind
}

proc always_on {inst} {
    foreach pattern $::always_on_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc wire_um {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $::dbu}
}

# Trace the ungated network of clk
# Each load is a buffer of the tree, a clock gate's CLK, a register's clock
# pin, or a sink that no part holds.
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "no net on the port $clock_port"
}
set clock_net [$clock_bterm getNet]
set tree_buffers {}
set gates {}
set registers {}
set unclassified {}
set queue [list [list $clock_net ""]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [sta::db_to_sta_pin $iterm]
        switch [cell_kind $inst] {
            buffer {
                lappend tree_buffers $inst
                set parent_of($name) $parent
                set driven($name) [output_nets $inst]
                foreach output $driven($name) {
                    lappend queue [list $output $name]
                }
            }
            gate {
                if {![get_property $pin is_clock]} {
                    lappend unclassified "[$iterm getName] (gate input)"
                    continue
                }
                lappend gates $inst
                set parent_of($name) $parent
            }
            register {
                if {![get_property $pin is_register_clock]} {
                    lappend unclassified "[$iterm getName] (register data pin)"
                    continue
                }
                lappend registers $inst
                set parent_of($name) $parent
            }
            default {
                lappend unclassified "[$iterm getName] ([[$inst getMaster] getName])"
            }
        }
    }
}
set traced "Traced from $clock_port: [llength $tree_buffers] buffers, [llength $gates] clock gates, [llength $registers] registers"

# Tell what each buffer feeds
# A buffer that reaches a clock gate belongs to the tree to the gates; one that
# reaches registers alone belongs to the sink subtree.
foreach inst [concat $gates $registers] {
    set name [$inst getName]
    set flag [expr {[always_on $inst] ? "on" : "other"}]
    set up $parent_of($name)
    while {$up ne ""} {
        set reaches($up,$flag) 1
        if {[cell_kind $inst] eq "gate"} {
            set reaches($up,gate) 1
        }
        set up $parent_of($up)
    }
}

# Trace behind the gates and from the other clocks
set gate_nets {}
foreach inst $gates {
    lappend gate_nets {*}[output_nets $inst]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        if {$port ne $clock_port && [lsearch $clock_ports $port] < 0} {
            lappend clock_ports $port
        }
    }
}
set port_nets {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend port_nets [$bterm getNet]
    }
}
foreach {side pending} [list behind $gate_nets others $port_nets] {
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists seen_net([$net getId])]} continue
        set seen_net([$net getId]) 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists reached($name)]} continue
            set kind [cell_kind $inst]
            set pin [sta::db_to_sta_pin $iterm]
            if {$kind in {register gate macro} && ![get_property $pin is_clock]} continue
            if {$kind ni {buffer register gate macro}} continue
            set reached($name) $side
            if {$kind in {buffer gate}} {
                lappend pending {*}[output_nets $inst]
            }
        }
    }
}
foreach inst [concat $tree_buffers $gates $registers] {
    set reached([$inst getName]) tree
}

# Check that every clock pin is reached
# A pin held by a tie cell is a constant, as on unused spare registers.
set unconnected {}
set unreached {}
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind ni {register gate}} continue
    if {[info exists reached([$inst getName])]} continue
    set held 0
    set open 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set open 1
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [cell_kind [$driver getInst]] eq "tie"} {
                set held 1
            }
        }
    }
    if {$open} {
        lappend unconnected "[$inst getName] ([[$inst getMaster] getName])"
    } elseif {!$held} {
        lappend unreached "[$inst getName] ([[$inst getMaster] getName])"
    }
}

# Sort the ungated cells into parts
set mixed_leaves 0
foreach inst $tree_buffers {
    set name [$inst getName]
    set flag [expr {[info exists reaches($name,on)] ? "on" : "other"}]
    set part($name) [expr {[info exists reaches($name,gate)] ? "a_$flag" : "c_$flag"}]
    if {[info exists reaches($name,on)] && [info exists reaches($name,other)] && ![info exists reaches($name,gate)]} {
        incr mixed_leaves
    }
}
foreach inst $gates {
    set part([$inst getName]) [expr {[always_on $inst] ? "b_on" : "b_other"}]
}
foreach inst $registers {
    set part([$inst getName]) [expr {[always_on $inst] ? "d_on" : "d_other"}]
}

# Refuse sinks that no part holds before any power is read
proc finish {faults} {
    foreach fault [lrange $faults 0 19] {
        puts "fault: $fault"
    }
    if {[llength $faults] > 20} {
        puts "fault: [expr {[llength $faults] - 20}] more"
    }
    if {[llength $faults]} {
        puts "CLOCK SPLIT FAIL"
        exit 1
    }
}

set faults {}
if {[llength $unclassified] + [llength $unconnected] + [llength $unreached]} {
    puts $traced
}
foreach sink $unclassified {
    lappend faults "sink on $clock_port in no part: $sink"
}
foreach sink $unconnected {
    lappend faults "clock pin on no net: $sink"
}
foreach sink $unreached {
    lappend faults "clock pin reached from no clock port: $sink"
}
finish $faults

# Extract or read the parasitics
# Timing and power see an extraction only through a SPEF, so it is written and read back.
set parasitics [expr {[info exists ::env(SPLIT_PARASITICS)] ? $::env(SPLIT_PARASITICS) : "extract"}]
if {$parasitics eq "extract"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $table_file].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    read_spef $parasitics
}

# Annotate the pins from the idle dump
read_vcd -scope [expr {[info exists ::env(SPLIT_SCOPE)] ? $::env(SPLIT_SCOPE) : "vicuna_sma_tb/dut"}] $activity
tee -variable annotation -quiet report_activity_annotation
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    error "no activity annotation reported"
}
puts "Annotated pins: $annotated of [expr {$annotated + $unannotated}]"
if {$annotated < 0.95 * ($annotated + $unannotated)} {
    error "the dump gives the activity of $annotated of [expr {$annotated + $unannotated}] pins, less than 95%"
}

# Sum the power of each part
# The tree keeps its switching power, the gates and registers their internal
# power alone; their switching goes to the parts behind the gates and to the
# logic, and every leakage to its own row.
set rows {a_on a_other b_on b_other c_on c_other d_on d_other e_gated e_clocks e_logic e_leakage}
foreach row $rows {
    set power($row) 0.0
    set cells($row) 0
    set wire($row) 0.0
}
set corner [sta::cmd_corner]
set standard_cells 0
set wire_power 0.0
set wire_length 0.0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "macro"} continue
    set counted [expr {[[$inst getMaster] getType] ne "CORE_SPACER"}]
    incr standard_cells $counted
    set name [$inst getName]
    lassign [sta::instance_power [sta::db_to_sta_inst $inst] $corner] internal switching leakage
    set power(e_leakage) [expr {$power(e_leakage) + $leakage}]
    if {[info exists part($name)]} {
        set row $part($name)
        incr cells($row)
        if {[string match {[ac]_*} $row]} {
            set power($row) [expr {$power($row) + $internal + $switching}]
            foreach net $driven($name) {
                set length [wire_um $net]
                set wire($row) [expr {$wire($row) + $length}]
                set sta_net [sta::db_to_sta_net $net]
                set total_cap [$sta_net capacitance $corner max]
                if {$total_cap > 0} {
                    set wire_power [expr {$wire_power + $switching * [$sta_net wire_capacitance $corner max] / $total_cap}]
                }
                set wire_length [expr {$wire_length + $length}]
            }
        } else {
            set power($row) [expr {$power($row) + $internal}]
            set spill [expr {[cell_kind $inst] eq "gate" ? "e_gated" : "e_logic"}]
            set power($spill) [expr {$power($spill) + $switching}]
        }
        continue
    }
    set row e_logic
    if {[info exists reached($name)]} {
        set row [expr {$reached($name) eq "behind" ? "e_gated" : "e_clocks"}]
    }
    incr cells($row) $counted
    set power($row) [expr {$power($row) + $internal + $switching}]
}
set cells(e_leakage) $standard_cells

# Add the port's own net to the tree's wire
# No cell drives it, so its power is in no part and in no report.
set port_wire [wire_um $clock_net]
set wire(a_on) [expr {$wire(a_on) + $port_wire}]

# Compare the parts with the report's total
set groups [sta::design_power $corner]
set total [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
set parts 0.0
foreach row $rows {
    set parts [expr {$parts + $power($row)}]
}

# Print the table
set labels {
    a_on      "a  tree to the gates, toward always-on"
    a_other   "a  tree to the gates, the rest"
    b_on      "b  gate clock pins, always-on"
    b_other   "b  gate clock pins, the rest"
    c_on      "c  sink subtree, feeds always-on"
    c_other   "c  sink subtree, the rest"
    d_on      "d  register clock pins, always-on"
    d_other   "d  register clock pins, the rest"
    e_gated   "e  behind the gates"
    e_clocks  "e  other clocks"
    e_logic   "e  logic and register outputs"
    e_leakage "e  leakage of every cell"
}
set lines [list [format "%-40s %7s %11s %11s %7s" Part Cells "Wire (um)" "Power (mW)" Share]]
set tsv [list [join {row cells wire_um power_mw} \t]]
foreach row $rows {
    set share [expr {$total > 0 ? 100.0 * $power($row) / $total : 0.0}]
    set length [expr {[string match {[ac]_*} $row] ? [format %.1f $wire($row)] : "-"}]
    lappend lines [format "%-40s %7d %11s %11.4f %6.1f%%" [dict get $labels $row] $cells($row) $length [expr {1e3 * $power($row)}] $share]
    lappend tsv [join [list $row $cells($row) [format %.1f $wire($row)] [format %.6f [expr {1e3 * $power($row)}]]] \t]
}
lappend lines [format "%-40s %7s %11s %11.4f %6.1f%%" "Sum of the parts" "" "" [expr {1e3 * $parts}] [expr {$total > 0 ? 100.0 * $parts / $total : 0.0}]]
lappend lines [format "%-40s %7s %11s %11.4f" "Standard-cell total of the report" "" "" [expr {1e3 * $total}]]
puts $traced
puts [join $lines \n]
puts ""
puts "Always-on names: $always_on_patterns"
puts "Sink subtree buffers that feed always-on and other registers: $mixed_leaves (counted as feeding always-on)"
puts [format "Wire of the ungated tree: %.1f um, %.4f mW of switching, %.3f uW per mm" $wire_length [expr {1e3 * $wire_power}] \
    [expr {$wire_length > 0 ? 1e9 * $wire_power / $wire_length : 0.0}]]
puts [format "Port net %s: %.1f um, driven by the port, so in no part's power" $clock_port $port_wire]

# Span the port and the always-on sinks
# A rectilinear spanning tree of their places is the wire that a tree of
# their own needs at the least.
set points [list [list [expr {([[$clock_bterm getBBox] xMin] + [[$clock_bterm getBBox] xMax]) / 2.0 / $dbu}] \
    [expr {([[$clock_bterm getBBox] yMin] + [[$clock_bterm getBBox] yMax]) / 2.0 / $dbu}]]]
foreach inst [concat $gates $registers] {
    if {[always_on $inst]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set span 0.0
set distance [lrepeat [llength $points] 1e30]
set joined [lrepeat [llength $points] 0]
lset distance 0 0.0
for {set step 0} {$step < [llength $points]} {incr step} {
    set best -1
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {![lindex $joined $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
            set best $index
        }
    }
    lset joined $best 1
    set span [expr {$span + [lindex $distance $best]}]
    lassign [lindex $points $best] x0 y0
    for {set index 0} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {![lindex $joined $index] && $length < [lindex $distance $index]} {
            lset distance $index $length
        }
    }
}
puts [format "Always-on sinks: %d, spanning tree with the port %.1f um" [expr {[llength $points] - 1}] $span]

# Print the unit figures for estimates
puts ""
puts [format "%-26s %7s %14s %14s" "Cell" Count "Internal (uW)" "Total (uW)"]
foreach inst [concat $tree_buffers $gates $registers] {
    set name [$inst getName]
    set key "[string index $part($name) 0] [[$inst getMaster] getName]"
    lassign [sta::instance_power [sta::db_to_sta_inst $inst] $corner] internal switching leakage sum
    if {![info exists figure($key)]} {
        set figure($key) {0 0.0 0.0}
    }
    lassign $figure($key) count internal_sum total_sum
    set figure($key) [list [incr count] [expr {$internal_sum + $internal}] [expr {$total_sum + $internal + $switching}]]
}
foreach key [lsort [array names figure]] {
    lassign $figure($key) count internal_sum total_sum
    puts [format "%-26s %7d %14.3f %14.3f" $key $count [expr {1e6 * $internal_sum / $count}] [expr {1e6 * $total_sum / $count}]]
}

# Write the table for the power script
set channel [open $table_file w]
puts $channel [join $tsv \n]
puts $channel [join [list total "" "" [format %.6f [expr {1e3 * $total}]]] \t]
close $channel

# Refuse parts that miss the total
set faults {}
if {$total <= 0 || abs($parts - $total) > 0.01 * $total} {
    lappend faults [format "the parts sum to %.4f mW, the total is %.4f mW" [expr {1e3 * $parts}] [expr {1e3 * $total}]]
}
if {[info exists ::env(SPLIT_EXPECTED_MW)] && $::env(SPLIT_EXPECTED_MW) ne ""} {
    set expected $::env(SPLIT_EXPECTED_MW)
    if {abs(1e3 * $total - $expected) > 0.01 * $expected} {
        lappend faults [format "the total is %.4f mW, the power report of the case gave %.4f mW" [expr {1e3 * $total}] $expected]
    }
}
finish $faults
puts "CLOCK SPLIT PASS"
