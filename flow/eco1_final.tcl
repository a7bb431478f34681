# ECO final layout and reports of release 1.1

source flow/eco1_common.tcl
read_db $flow_dir/eco1_route.odb
read_constraints
set block [ord::get_db_block]
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
write_sdc $flow_dir/final.sdc

# Time each corner on extracted wires
extract_corners $flow_dir/final
report_corners $flow_dir/final.rpt
source scripts/clock_report.tcl
clock_report $flow_dir/final_clocks.rpt

# Count router and antenna violations
detailed_route -check_only -output_drc $flow_dir/eco1_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $flow_dir/eco1_antennas.rpt]

set report [open $flow_dir/eco1.rpt w]
proc say {text} {
    puts $::report $text
}

# Compare the cells of release 1.0
set start_cells [open $flow_dir/eco1_start_cells.txt]
set changed 0
while {[gets $start_cells line] >= 0} {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        say "Removed: $name"
        incr changed
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
        say "Moved or resized: $name, $master $x $y $orient, now $now"
        incr changed
    }
}
close $start_cells

# List the added cells by kind
set added_cells {}
foreach inst [$block getInsts] {
    if {[added $inst]} { lappend added_cells $inst }
}
set kinds {}
foreach inst $added_cells {
    dict incr kinds [[$inst getMaster] getName]
}
say "Cells added: [llength $added_cells]"
dict for {kind count} [lsort -stride 2 $kinds] {
    say [format "  %-18s %3d" $kind $count]
}
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    say [format "  %-46s %-16s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# Compare the clocks of the new registers
# Each is checked against the flop before it on its scan chain, its counterpart.
say "Clock nets of the new registers and of the flops that they follow on their chains"
set clocks_differ 0
foreach name $eco_registers {
    set flop [$block findInst $name]
    set net [[$flop findITerm SCD] getNet]
    while 1 {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "" || [[$source getMaster] getName] eq $scan_cell} break
        set net [[$source findITerm A] getNet]
    }
    if {$source eq ""} { error "$name follows no scan flop" }
    set own [[[$flop findITerm CLK] getNet] getName]
    set other [[[$source findITerm CLK] getNet] getName]
    say [format "  %-46s %s" $name $own]
    say [format "  %-46s %s" [string map {\\ {}} [$source getName]] $other]
    if {$own ne $other} { incr clocks_differ }
}

# List the nets routed
set routed [open $flow_dir/eco1_rerouted.txt]
set nets [split [string trim [read $routed]] \n]
close $routed
set old [lsearch -all -inline $nets {1.0 *}]
say "Nets routed: [llength $nets], of them [llength $old] of release 1.0:"
foreach line $old {
    say "  [lindex $line 1]"
}

# Time the paths through the added cells
proc worst {side scene args} {
    set paths [find_timing_paths {*}$args -path_delay $side -scene $scene]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 1e9}
}
say "Worst slack through the added cells (ns): setup at slow, hold at fast"
foreach inst $added_cells {
    set name [string map {\\ {}} [$inst getName]]
    set through [get_pins $name/* -filter "direction == output"]
    set setup [worst max slow -through $through]
    set hold [worst min fast -through $through]
    if {[[$inst getMaster] getName] eq $scan_cell} {
        set setup [expr {min($setup, [worst max slow -to [get_pins "$name/D $name/SCD"]])}]
        set hold [expr {min($hold, [worst min fast -to [get_pins "$name/D $name/SCD"]])}]
    }
    if {$setup == 1e9 || $hold == 1e9} {
        say [format "  %-46s untimed" $name]
    } else {
        say [format "  %-46s %7.3f %7.3f" $name $setup $hold]
    }
}

# Compare hold at the SRAM inputs
sram_hold $flow_dir/eco1_sram_hold.txt
proc read_slacks {file} {
    set channel [open $file]
    set slacks [dict create {*}[read $channel]]
    close $channel
    return $slacks
}
set start [read_slacks $flow_dir/eco1_start_sram_hold.txt]
set now [read_slacks $flow_dir/eco1_sram_hold.txt]
set groups {}
dict for {pin slack} $start {
    if {![dict exists $now $pin]} { error "$pin lost its hold check" }
    regexp {^(.*)/([A-Z_]+)} $pin -> macro port
    set group "$macro/$port"
    set after [dict get $now $pin]
    lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {1e9 1e9 0 0}}] low high count moved
    if {abs($after - $slack) > 0.0005} { incr moved }
    dict set groups $group [list [expr {min($low, $slack)}] [expr {min($high, $after)}] [incr count] $moved]
}
say "Hold at the SRAM inputs, fast corner (ns)"
say [format "  %-46s %8s %8s %6s %6s" Pins "1.0" ECO Count Moved]
set sram_start 1e9
set sram_now 1e9
dict for {group values} $groups {
    lassign $values low high count moved
    set sram_start [expr {min($sram_start, $low)}]
    set sram_now [expr {min($sram_now, $high)}]
    say [format "  %-46s %8.3f %8.3f %6d %6d" $group $low $high $count $moved]
}
say [format "  %-46s %8.3f %8.3f" "All SRAM inputs" $sram_start $sram_now]
say "SRAM inputs whose hold moved (ns)"
dict for {pin slack} $start {
    set after [dict get $now $pin]
    if {abs($after - $slack) > 0.0005} {
        say [format "  %-46s %8.3f %8.3f" $pin $slack $after]
    }
}

# Compare slew, load and fanout limits
set start_report [open $flow_dir/eco1_start.rpt]
regexp {Slew violations[^\n]*} [read $start_report] start_limits
close $start_report
say "Limits in release 1.0: $start_limits"
say [format "Limits now: Slew violations %d, capacitance violations %d, fanout violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set sinks [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    if {$sinks > $fanout_limit} { lappend leaves "[$net getName] ($sinks)" }
}
say "Clock leaves over $fanout_limit sinks, left out of the count above: [expr {[llength $leaves] ? [join $leaves {, }] : {none}}]"

# Judge the goals
set goals [list \
    "no release 1.0 cell moved, resized or removed" [expr {$changed == 0}] \
    "at most 80 cells added ([llength $added_cells])" [expr {[llength $added_cells] <= 80}] \
    "new registers clocked with their counterparts" [expr {$clocks_differ == 0}] \
    [format "setup slack positive (%.3f ns at slow, %.3f ns at fast)" [worst_slack -max -scene slow] [worst_slack -max -scene fast]] \
        [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast]) > 0}] \
    [format "hold slack positive (%.3f ns at slow, %.3f ns at fast)" [worst_slack -min -scene slow] [worst_slack -min -scene fast]] \
        [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) > 0}] \
    "no router violations ($violations)" [expr {$violations == 0}] \
    "no antenna violations ($antennas)" [expr {$antennas == 0}]]
say "Goals"
foreach {goal met} $goals {
    say "  [expr {$met ? {met   } : {MISSED}}] $goal"
}
close $report
puts [read [set channel [open $flow_dir/eco1.rpt]]][close $channel]
