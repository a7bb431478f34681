# Final layout and reports of release 1.4

source flow/eco2_common.tcl
read_db $flow_dir/eco2_route.odb
read_constraints
set block [ord::get_db_block]
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
write_sdc $flow_dir/final.sdc

# Time each corner on extracted wires
extract_corners $flow_dir/final
report_corners $flow_dir/final.rpt
clock_report $flow_dir/final_clocks.rpt

# Count router and antenna violations
detailed_route -check_only -output_drc $flow_dir/eco2_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $flow_dir/eco2_antennas.rpt]

set report [open $flow_dir/eco2.rpt w]
proc say {text} {
    puts $::report $text
}
proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Compare every cell with release 1.3, filler and ties included
set start_cells [open $flow_dir/eco2_start_cells.txt]
set changed 0
set count 0
while {[gets $start_cells line] >= 0} {
    lassign $line name master x y orient
    incr count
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
set added [expr {[llength [$block getInsts]] - $count}]
say "Cells of release 1.3: $count, changed $changed, added $added"

# List the spares used
set used {}
foreach line [split [string trim [read_file $flow_dir/spares_used.txt]] \n] {
    if {[string match #* $line]} continue
    lappend used [lindex $line 0] [lrange $line 2 end]
}
say "Spares used: [expr {[llength $used] / 2}]"

# Check the clock nets of the new flops by their registers
say "Clock nets of the new flops"
set clocks_wrong 0
set spares [dict create {*}[lreverse $used]]
foreach {name twin feeder} {interval_large u_sequencer.interval_average[0] u_capture.word_valid \
        record_large u_sequencer.record_average[0] u_sequencer.record_average[0]} {
    set flop [$block findInst [dict get $spares $name]]
    set net [[$flop findITerm CLK] getNet]
    set root [clock_root $net]
    set twin_net [[[register $twin] findITerm CLK] getNet]
    set feeder_root [clock_root [[[register $feeder] findITerm CLK] getNet]]
    set good [expr {$net eq $twin_net && $root eq $feeder_root}]
    if {!$good} { incr clocks_wrong }
    say [format "  %-16s %-28s %-24s branch %-8s %s" $name [$flop getName] [$net getName] $root \
        [expr {$good ? "with $twin, on the branch of $feeder" : "WRONG: not on $twin's net and $feeder's branch"}]]
}

# Time the paths through the spares used
proc worst {side scene args} {
    set paths [find_timing_paths {*}$args -path_delay $side -scene $scene]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "untimed"}
}
say "Worst slack through the spares used (ns): setup at slow, hold at fast; output slew at slow (ns)"
set untimed 0
foreach {inst_name role} $used {
    set inst [$block findInst $inst_name]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $inst_name/[[$iterm getMTerm] getName] }
    }
    set setup [worst max slow -through [get_pins $output]]
    set hold [worst min fast -through [get_pins $output]]
    if {[[$inst getMaster] getName] eq $scan_cell} {
        set setup [worst max slow -to [get_pins "$inst_name/D $inst_name/SCD"]]
        set hold [worst min fast -to [get_pins "$inst_name/D $inst_name/SCD"]]
    }
    if {[string match "clock leaf*" $role]} {
        set setup clock
        set hold clock
    } elseif {$setup eq "untimed" || $hold eq "untimed"} {
        incr untimed
    }
    set slew [get_property [get_pins $output] slew_max]
    say [format "  %-28s %8s %8s %7.3f  %s" $inst_name [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] \
        [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}] $slew [join $role]]
}

# Compare the paths at the tapped places with release 1.3's
say "Paths at the tapped places (slack ns): release 1.3 and 1.4, setup at slow, hold at fast"
set start_slacks [read_file $flow_dir/eco2_start_slacks.txt]
dict for {label pair} $start_slacks {
    lassign $pair setup hold
    lassign $label way pin
    set after_setup [slack_$way $pin max slow]
    set after_hold [slack_$way $pin min fast]
    say [format "  %-56s %8.3f %8.3f %8.3f %8.3f" $label $setup $after_setup $hold $after_hold]
}

# Compare the clock arrivals on the leaves that gained or lost sinks
say "Clock arrivals on the changed leaves (min and max ns): release 1.3, then 1.4"
set start_spread [read_file $flow_dir/eco2_start_spread.txt]
set leaves [dict keys $start_spread]
foreach name {interval_large record_large} {
    set net [[[$block findInst [dict get $spares $name]] findITerm CLK] getNet]
    if {[$net getName] ni $leaves} { lappend leaves [$net getName] }
}
foreach leaf $leaves {
    set net [$block findNet $leaf]
    foreach corner {slow fast} {
        set before [expr {[dict exists $start_spread $leaf $corner] ? [dict get $start_spread $leaf $corner] : {- -}}]
        lassign [clock_spread clk [list $net] $corner] low high
        say [format "  %-26s %-5s %2d sinks  %8s %8s  %8.3f %8.3f" $leaf $corner [loads $net] {*}[lmap value $before {
            expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] $low $high]
    }
}

# List the nets routed anew
set lines [split [string trim [read_file $flow_dir/eco2_rerouted.txt]] \n]
set old [lsearch -all -inline $lines {1.3 *}]
say "Nets routed anew: [llength $lines], [llength $old] of them of release 1.3"
foreach line $old {
    say "  [lindex $line 1]"
}

# Judge the goals
set slow_setup [worst_slack -max -scene slow]
set fast_setup [worst_slack -max -scene fast]
set slow_hold [worst_slack -min -scene slow]
set fast_hold [worst_slack -min -scene fast]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
regexp {Slew violations (\d+), capacitance violations (\d+), fanout violations (\d+)} [read_file $start_dir/final.rpt] -> slews capacitances fanouts
set start_limits [list $slews $capacitances $fanouts]
set goals [list \
    "no cell of release 1.3 moved, resized or removed, none added ($changed, $added)" [expr {$changed == 0 && $added == 0}] \
    "new flops on the named clock nets" [expr {$clocks_wrong == 0}] \
    "every spare used is timed" [expr {$untimed == 0}] \
    [format "setup slack positive (%.3f ns at slow, %.3f ns at fast)" $slow_setup $fast_setup] \
        [expr {min($slow_setup, $fast_setup) > 0}] \
    [format "hold slack positive (%.3f ns at slow, %.3f ns at fast)" $slow_hold $fast_hold] \
        [expr {min($slow_hold, $fast_hold) > 0}] \
    "slew, capacitance and fanout violations as in release 1.3 ([join $limits {, }] against [join $start_limits {, }])" \
        [expr {[lindex $limits 0] <= [lindex $start_limits 0] && [lindex $limits 1] <= [lindex $start_limits 1] && [lindex $limits 2] <= [lindex $start_limits 2]}] \
    "no router violations ($violations)" [expr {$violations == 0}] \
    "no antenna violations ($antennas)" [expr {$antennas == 0}]]
say "Goals"
foreach {goal met} $goals {
    say "  [expr {$met ? {met   } : {MISSED}}] $goal"
}
close $report
puts [read_file $flow_dir/eco2.rpt]
