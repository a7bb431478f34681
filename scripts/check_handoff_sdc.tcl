# Hand-off constraints check

package require json
source flow/settings.tcl
source flow/views.tcl
sta::set_thread_count $::env(THREADS)
set mode $::env(MODE)
set sdc_file $::env(HANDOFF_SDC)
set layout_dir $::env(LAYOUT_DIR)
set failures 0

proc fail {text} {
    puts "  $text, FAIL"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "HANDOFF SDC CHECK FAIL ($::mode)"
        exit 1
    }
    puts "HANDOFF SDC CHECK PASS ($::mode)"
    exit 0
}

# Read the netlist and parasitics at both corners
puts "Reading the $mode netlist at the slow and fast corners"
define_corners slow fast
foreach lib [concat $cell_lib $macro_libs] {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_$fast_cell_corner.lib
foreach macro [list $sample_macro $accum_macro] {
    read_liberty -corner fast [macro_view lib ${macro}_$fast_macro_corner.lib]
}
read_verilog $layout_dir/final.v
link_design vicuna_sma
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final_$corner.spef
}

# Refuse what would tie the file to another tool's session
puts "Checking $sdc_file"
if {[catch {open $sdc_file} channel]} {
    fail "cannot open $sdc_file"
    finish
}
set text [read $channel]
close $channel
foreach {pattern what} {
    {(?n)^\s*source\s} "sources another file"
    {-reference_pin} "counts a port delay from a pin inside the block"
    {at_mean_arrival|mean_clock_arrival} "calls a sign-off procedure"
} {
    if {[regexp $pattern $text]} {
        fail "the file $what"
    }
}

# Read the constraints once, refusing any message
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc_file} message]
set log [string trim [sta::redirect_string_end]]
if {$stopped} {
    fail "reading stopped: $message"
}
foreach line [split $log \n] {
    if {$line ne ""} {
        fail "reading said: $line"
    }
}
if {$stopped} finish
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
}
if {"clk" ni $clocks} {
    fail "no clock named clk"
    finish
}
set tolerance [expr {0.02 * [get_property [get_clocks clk] period]}]
puts [format "  read cleanly, clocks %s, tolerance %.3f ns (2%% of the clk period)" $clocks $tolerance]

# Read sign-off's figures of the mode
set report_file $::env(SIGNOFF_REPORT)
puts "Reading sign-off's figures from $report_file"
if {[catch {open $report_file} channel]} {
    fail "cannot open $report_file"
    finish
}
set stopped [catch {json::json2dict [read $channel]} report]
close $channel
if {$stopped} {
    fail "cannot parse $report_file: $report"
    finish
}
set layout_sum [lindex [exec sha256sum $layout_dir/final.def] 0]
# Take the layout's own entry, since an ECO's report also lists its start
set signed {}
if {[dict exists $report inputs]} {
    dict for {name sum} [dict get $report inputs] {
        if {[file normalize $name] eq [file normalize $layout_dir/final.def]} {
            set signed $sum
        }
    }
}
if {$signed ne $layout_sum} {
    fail "sign-off's report is of another layout (final.def sha256 [string range $signed 0 11], here [string range $layout_sum 0 11])"
} else {
    puts "  same layout as sign-off's, final.def sha256 [string range $layout_sum 0 11]"
}
set slow_name $view_corner
set fast_name $fast_cell_corner
set expected {}
foreach {figure key} [list \
    setup_slow figures/setup_slack_${mode}_${slow_name}_ns \
    hold_fast figures/hold_slack_${mode}_${fast_name}_ns] {
    if {[dict exists $report {*}[split $key /]]} {
        dict set expected $figure [dict get $report {*}[split $key /]]
    }
}
if {[dict exists $report checks slack items]} {
    foreach item [dict get $report checks slack items] {
        set name [dict get $item name]
        foreach {figure group} [list output_setup_slow output_setup/$mode/$slow_name output_hold_fast output_hold/$mode/$fast_name] {
            if {$name eq $group && [regexp {^(-?[0-9.]+(?:e-?[0-9]+)?) ns} [dict get $item text] -> value]} {
                dict set expected $figure $value
            }
        }
    }
}

# Find the worst slack of one side at one corner in ns, recovery and removal aside as in sign-off's figures
proc worst {side corner args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack {*}$args] {
        if {[$path check_role] in {recovery removal}} continue
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Time the block and compare
puts "Comparing the $mode slacks with sign-off's"
set measured [dict create \
    setup_slow [worst max slow] \
    hold_fast [worst min fast] \
    output_setup_slow [worst max slow -to [all_outputs]] \
    output_hold_fast [worst min fast -to [all_outputs]]]
foreach figure {setup_slow hold_fast output_setup_slow output_hold_fast} {
    set ours [dict get $measured $figure]
    set label [format "%-6s %-18s" $mode $figure]
    if {$ours eq "" || abs($ours) > 1e6} {
        fail "$label no path timed"
        continue
    }
    if {![dict exists $expected $figure]} {
        fail [format "%s %8.4f ns, sign-off's figure missing" $label $ours]
        continue
    }
    set theirs [dict get $expected $figure]
    if {![string is double -strict $theirs]} {
        fail "$label sign-off's figure is no number ($theirs)"
        continue
    }
    set line [format "%s %8.4f ns, sign-off %8.4f ns, difference %+.4f ns" $label $ours $theirs [expr {$ours - $theirs}]]
    if {abs($ours - $theirs) > $tolerance} {
        fail $line
    } else {
        puts "  $line, pass"
    }
}

# Read a written SDC as a set of commands, port delays without value or reference pin
proc sdc_commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set commands {}
    set text {}
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend text $line
        if {[string index $line end] ne "\\"} {
            set command [join $text \n]
            if {[regexp {^set_(input|output)_delay } $command]} {
                regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command {} command
                regsub {^(\S+) \S+ } $command {\1 } command
            }
            lappend commands $command
            set text {}
        }
    }
    return [lsort -unique $commands]
}

# Compare the constraints with those that sign-off read, in its units
set signed_sdc [file join [file dirname $report_file] timing $mode $view_corner effective.sdc]
puts "Comparing the constraints as read with $signed_sdc"
if {![file readable $signed_sdc]} {
    fail "cannot read $signed_sdc"
    finish
}
set as_read [file rootname $sdc_file]_as_read.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -digits 6 $as_read
set handoff_commands [sdc_commands $as_read]
set signed_commands [sdc_commands $signed_sdc]
set missing [lmap command $signed_commands { if {$command in $handoff_commands} continue; set command }]
set added [lmap command $handoff_commands { if {$command in $signed_commands} continue; set command }]
foreach {list what} [list $missing "missing from the hand-off" $added "not in sign-off's"] {
    foreach command [lrange $list 0 4] {
        fail "$what: [regsub -all {\\\n\s*} $command { }]"
    }
    if {[llength $list] > 5} {
        fail "$what: [expr {[llength $list] - 5}] commands more"
    }
}
if {![llength $missing] && ![llength $added]} {
    puts "  the same [llength $handoff_commands] commands, port delay values aside, pass"
}
finish
