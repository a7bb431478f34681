# Worst paths and clock trees

source flow/settings.tcl
source flow/views.tcl

# Read the session's settings
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout_dir [setting LAYOUT_DIR build/flow]
set record_dir [setting RECORD_DIR build/paths]
set mode [setting MODE func]
set corner [setting CORNER slow]
set signoff_report [setting SIGNOFF_REPORT build/signoff/vicuna_sma/report.json]
set sdc_stem [setting SDC_STEM constraints/vicuna_sma]
set stage [setting STAGE final]
set_thread_count [setting THREADS 4]
if {$mode ni {func shift} || $corner ni {slow fast} || $stage ni {final placed}} {
    error "MODE must be func or shift, CORNER slow or fast and STAGE final or placed, not $mode, $corner and $stage"
}
file mkdir $record_dir
set stem $record_dir/[expr {$stage eq "placed" ? "placed_" : ""}]${mode}_$corner
set out [open $stem.rpt w]
set path_file [open ${stem}_paths.rpt w]

proc note {text} {
    puts $text
    puts $::out $text
}

proc progress {text} {
    puts "timing record, $::mode $::corner: $text"
    flush stdout
}

# Read the layout and one corner
# Only one corner is loaded, because with both in one session the clock
# latencies and the port budgets mix the two corners' delays.
set layout $layout_dir/[expr {$stage eq "placed" ? "4_detail_place.def" : "final.def"}]
progress "reading $layout"
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
if {$corner eq "slow"} {
    set libraries [concat $cell_lib $macro_libs]
    set corner_name $view_corner
} else {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$fast_cell_corner.lib]
    foreach macro [list $sample_macro $accum_macro] {
        lappend libraries [macro_view lib ${macro}_$fast_macro_corner.lib]
    }
    set corner_name $fast_cell_corner
}
foreach library $libraries {
    read_liberty $library
}
read_def $layout
set block [ord::get_db_block]
if {$stage eq "final"} {
    set spef [setting SPEF $layout_dir/final_$corner.spef]
    read_spef $spef
}

# Read the constraints behind the tree, as sign-off does
# The SPEF is read before the constraints, because the port budgets count
# from the mean register arrival on the routed wires, and again after them,
# because the timer keeps each net's reduced model from that first arrival on.
# Before the tree the clocks are ideal and the wires are estimated from the placement.
progress "reading ${sdc_stem}_$mode.sdc"
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc ${sdc_stem}_$mode.sdc
if {$stage eq "final"} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$stage eq "final"} {
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
set_cmd_units -time ns -capacitance fF

# Name the layout
note "Timing record of $layout, mode $mode, corner $corner_name"
note "  layout sha256 [lindex [exec sha256sum $layout] 0]"
if {$stage eq "final"} {
    note "  parasitics $spef ([lindex [regexp -inline {\*C_UNIT [^\n]*} [exec head -20 $spef]] 0])"
    note "  constraints ${sdc_stem}_$mode.sdc with propagated clocks"
} else {
    note "  parasitics estimated from the placement"
    note "  constraints ${sdc_stem}_$mode.sdc with ideal clocks, before the tree"
}
note ""

# Read sign-off's figures where there are some
set signoff {}
if {[file exists $signoff_report] && $stage eq "final"} {
    package require json
    set channel [open $signoff_report]
    set signoff [dict get [json::json2dict [read $channel]] figures]
    close $channel
}

proc compare {label value key} {
    if {[dict exists $::signoff $key]} {
        set reference [dict get $::signoff $key]
        set difference [expr {abs($value - $reference) < 5e-5 ? 0.0 : $value - $reference}]
        note [format "  %-34s %9.4f ns   sign-off %9.4f ns   difference %+8.4f ns" $label $value $reference $difference]
    } else {
        note [format "  %-34s %9.4f ns   sign-off has no %s" $label $value $key]
    }
}

# Compare the worst slacks
progress "timing the layout"
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
note "Worst slack against sign-off ($signoff_report)"
compare "setup" $worst_setup setup_slack_${mode}_${corner_name}_ns
compare "hold" $worst_hold hold_slack_${mode}_${corner_name}_ns
note ""

# Name the unit of an instance or port
proc unit {name} {
    set units {
        {^u_accum_ram\[(\d)\]\.u_ram\.u_macro/}  "SRAM A%s"
        {^u_accum_ram\[(\d)\]}                   "A%s interface"
        {^u_sample_ram\[(\d)\]\.u_ram\.u_macro/} "SRAM S%s"
        {^u_sample_ram\[(\d)\]}                  "S%s interface"
        {^u_accumulate\.g_lane}                  lane
        {^u_accumulate}                          accumulation
        {^u_fft}                                 butterfly
        {^u_band_average}                        "band average"
        {^u_svd}                                 SVD
        {^u_capture}                             capture
        {^u_sequencer}                           sequencer
        {^u_formatter}                           formatter
        {^u_apb_regs}                            "APB registers"
        {^u_[a-z_]*reset}                        "reset synchronizer"
    }
    foreach {pattern label} $units {
        if {[regexp $pattern $name -> index]} { return [format $label $index] }
    }
    if {![string match */* $name]} {
        regsub {\[\d+\]$} $name {} bus
        return "port $bus"
    }
    return other
}

# Split one reported path into its stages
# The launch clock ends at the first pin of the startpoint's instance, or at
# the reference pin of an input budget. Driver lines carry the cell's delay
# and the pin lines after them the wire's.
proc stages {text} {
    regexp {Startpoint: (\S+)} $text -> start
    set result [dict create launch 0.0 capture 0.0 clock_to_output 0.0 \
        logic 0.0 logic_cells 0 buffers 0.0 buffer_cells 0 wires 0.0 external 0.0 \
        uncertainty 0.0 pessimism 0.0 check 0.0 slack 0.0 kind "" start_pin "" end_pin ""]
    set section launch
    set edge 0.0
    set last_time 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
            set edge $time
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?(input|output) external delay} $line -> delay time direction]} {
            if {$direction eq "input"} {
                dict set result launch [expr {$last_time - $edge}]
                dict set result start_pin $start
                set section data
            } else {
                dict set result capture [expr {$last_time - $edge}]
                dict set result kind output
            }
            dict set result external [expr {[dict get $result external] + abs($delay)}]
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(max|min)_delay} $line -> delay time]} {
            set edge $time
            set last_time $time
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $line -> delay]} {
            dict set result uncertainty $delay
            if {$section eq "capture"} { dict set result capture [expr {$last_time - $edge}] }
            set section checks
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
            dict set result pessimism $delay
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library (\S+) time} $line -> delay kind]} {
            if {$section eq "capture"} { dict set result capture [expr {$last_time - $edge}] }
            dict set result check $delay
            dict set result kind $kind
            continue
        }
        if {[regexp {data arrival time} $line]} {
            set section capture
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
            dict set result slack $slack
            continue
        }
        if {![regexp {^(.*?)([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> columns delay time pin cell]} {
            continue
        }
        set driver [expr {[llength $columns] == 3}]
        set last_time $time
        if {$section eq "launch"} {
            if {[string first "$start/" $pin] == 0} {
                dict set result launch [expr {$time - $edge}]
                dict set result start_pin $pin
                set section data
            } elseif {$cell eq "in" && $pin eq $start} {
                dict set result start_pin $pin
                set section data
            }
            continue
        }
        if {$section ne "data"} continue
        dict set result end_pin $pin
        if {!$driver || $cell eq "in"} {
            dict set result wires [expr {[dict get $result wires] + $delay}]
        } elseif {[dict get $result clock_to_output] == 0.0 && [string first "$start/" $pin] == 0} {
            dict set result clock_to_output $delay
            dict set result start_pin $pin
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $cell]} {
            dict set result buffers [expr {[dict get $result buffers] + $delay}]
            dict incr result buffer_cells
        } else {
            dict set result logic [expr {[dict get $result logic] + $delay}]
            dict incr result logic_cells
        }
    }
    return $result
}

# Find an endpoint by name, pin or port
proc endpoint {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet $name] }
    return $found
}

# Report the worst path into each endpoint
# An endpoint can close paths of several groups, a crossing's bound and a
# clock's check for example, so the path with the least slack is kept.
proc report_endpoints {side names} {
    set results {}
    foreach name $names {
        with_output_to_variable text [list report_checks -path_delay $side -to [endpoint $name] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4]
        set worst ""
        foreach chunk [lrange [split [regsub -all {Startpoint:} $text "\x01Startpoint:"] \x01] 1 end] {
            set path [stages $chunk]
            if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
                set worst $path
                set worst_text $chunk
            }
        }
        puts $::path_file $worst_text
        lappend results $worst
    }
    return $results
}

proc stage_table {title paths} {
    note $title
    note [format "  %-7s %-40s %-46s %7s %7s %7s %14s %14s %7s %7s %7s %7s %-6s %7s" \
        Slack Start End Launch Capture "To out" "Logic (n)" "Buffers (n)" Wires Ports Uncert CRPR Check Time]
    foreach path $paths {
        dict with path {
            note [format "  %7.4f %-40s %-46s %7.4f %7.4f %7.4f %8.4f (%3d) %8.4f (%3d) %7.4f %7.4f %7.4f %7.4f %-6s %7.4f" \
                $slack $start_pin $end_pin $launch $capture $clock_to_output $logic $logic_cells \
                $buffers $buffer_cells $wires $external $uncertainty $pessimism $kind $check]
        }
    }
    note ""
}

# Find the worst paths on the corner's own side
if {$corner eq "slow"} {
    set side max
    set side_name setup
} else {
    set side min
    set side_name hold
}
set path_count [expr {$mode eq "func" ? 5 : 1}]
progress "finding the worst $side_name paths"
set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set families {}
set worst_names {}
foreach path_end $ends {
    set end_name [get_full_name [$path_end pin]]
    set start_name [get_full_name [get_property $path_end startpoint]]
    if {[llength $worst_names] < $path_count} { lappend worst_names $end_name }
    set family "[unit $start_name] -> [unit $end_name] ([$path_end check_role])"
    if {![dict exists $families $family]} {
        dict set families $family [list [expr {[$path_end slack] * 1e9}] $end_name]
    }
}
note "Endpoints with a $side_name check: [llength $ends]"
note ""
stage_table "Worst $side_name paths (ns), stages of each" [report_endpoints $side $worst_names]

# Report the worst path of each pair of units
set family_count [expr {$mode eq "func" ? 14 : 6}]
set family_names {}
note "Worst $side_name path of each pair of units, the $family_count worst pairs (ns)"
note [format "  %-7s %s" Slack "Start unit -> end unit (check)"]
foreach {family entry} [lrange $families 0 [expr {2 * $family_count - 1}]] {
    note [format "  %7.4f %s" [lindex $entry 0] $family]
    lappend family_names [lindex $entry 1]
}
note "  and the worst pairs with a port"
set port_count 0
foreach {family entry} [lrange $families [expr {2 * $family_count}] end] {
    if {![string match "*port *" $family] || [incr port_count] > 4} continue
    note [format "  %7.4f %s" [lindex $entry 0] $family]
    lappend family_names [lindex $entry 1]
}
note ""
stage_table "Stages of those paths (ns)" [report_endpoints $side $family_names]
progress "paths written to ${::stem}_paths.rpt"

close $path_file

# Take the clock arrival at a pin midway between early and late
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Walk a clock net down to its sinks, counting buffer stages and gates
proc walk_tree {net depth gates} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            dict set ::tree_cells [$inst getName] [list $master [expr {$depth + 1}]]
            walk_tree [output_net $inst] [expr {$depth + 1}] $gates
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            dict set ::tree_gates [$inst getName] [list $depth [[$iterm getMTerm] getName]]
            walk_tree [[$inst findITerm GCLK] getNet] $depth [concat $gates [list [$inst getName]]]
        } else {
            lappend ::tree_sinks [list $iterm $depth $gates]
        }
    }
}

proc spread {values} {
    if {![llength $values]} { return [list 0 0.0 0.0 0.0 0.0] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

proc spread_row {label values} {
    format "  %-34s %6d %8.4f %8.4f %8.4f %8.4f" $label {*}[spread $values]
}

set spread_head [format "  %-34s %6s %8s %8s %8s %8s" "" Sinks Min Mean Max Spread]

# Measure each clock tree from its port to its sinks
if {$mode eq "func" && $stage eq "final"} {
    progress "measuring the clock trees"
    set microns [$block getDbUnitsPerMicron]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
        set box [$port getBBox]
        set port_x [expr {[$box xMin] + [$box dx] / 2}]
        set port_y [expr {[$box yMin] + [$box dy] / 2}]
        set ::tree_cells {}
        set ::tree_gates {}
        set ::tree_sinks {}
        walk_tree [$port getNet] 0 {}

        # Collect the arrivals and places of the sinks
        set registers {}
        set macros {}
        set by_level {}
        set free {}
        set gated {}
        set by_gate {}
        set by_distance {}
        set ranked {}
        set macro_pins {}
        foreach sink $::tree_sinks {
            lassign $sink iterm depth gates
            set inst [$iterm getInst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set time [arrival [sta::find_pin $pin_name] $name]
            if {$time eq ""} continue
            set box [$iterm getBBox]
            set distance [expr {(abs([$box xMin] + [$box dx] / 2 - $port_x) + abs([$box yMin] + [$box dy] / 2 - $port_y)) / double($microns)}]
            if {[[$inst getMaster] isBlock]} {
                lappend macros $time
                lappend macro_pins [list $time [string map {\\ {}} $pin_name] $depth [string map {\\ {}} [lindex $gates end]]]
                dict lappend by_level $depth macro $time
                foreach gate $gates { dict lappend by_gate $gate macro $depth $time }
                continue
            }
            lappend registers $time
            dict lappend by_level $depth register $time
            if {[llength $gates]} {
                lappend gated $time
                dict lappend by_gate [lindex $gates end] register $depth $time
            } else {
                lappend free $time
            }
            dict lappend by_distance [expr {int($distance / 400.0)}] $time
            lappend ranked [list $time [string map {\\ {}} $pin_name] $depth [llength $gates] $distance]
        }
        lassign [spread $registers] count low mean high skew

        note "Clock $name at $corner_name: port at ([format %.1f [expr {$port_x / double($microns)}]], [format %.1f [expr {$port_y / double($microns)}]]) um"
        note "$spread_head"
        note [spread_row "registers" $registers]
        foreach {label values} [list "macro clock pins" $macros "registers behind no clock gate" $free \
            "registers behind a clock gate" $gated] {
            if {[llength $values]} { note [spread_row $label $values] }
        }
        compare "$name mean register arrival" $mean clock_arrival_${name}_func_${corner_name}_ns
        if {$name eq "clk" && $corner eq "slow"} {
            compare "$name register skew" $skew clock_skew_ns
        }
        note ""

        # Count the buffer stages to each sink
        note "  Buffer stages from the port to a sink (clock gates not counted)"
        note [format "  %6s %10s %10s %8s %10s" Stages Registers "Mean (ns)" Macros "Mean (ns)"]
        foreach depth [lsort -integer [dict keys $by_level]] {
            set kinds {register {} macro {}}
            foreach {kind time} [dict get $by_level $depth] { dict lappend kinds $kind $time }
            lassign [spread [dict get $kinds register]] register_count - register_mean
            lassign [spread [dict get $kinds macro]] macro_count - macro_mean
            note [format "  %6d %10d %10.4f %8d %10.4f" $depth $register_count $register_mean $macro_count $macro_mean]
        }
        note ""

        # Count the tree cells and time each stage
        set masters {}
        set level_times {}
        dict for {cell entry} $::tree_cells {
            lassign $entry master depth
            dict incr masters $master
            set time [arrival [sta::find_pin "$cell/X"] $name]
            if {$time ne ""} { dict lappend level_times $depth $time }
        }
        note "  Tree cells: [dict size $::tree_cells] buffers, [dict size $::tree_gates] clock gates"
        foreach master [lsort [dict keys $masters]] {
            note [format "  %-16s %5d" $master [dict get $masters $master]]
        }
        note "  Arrival at the buffers' outputs, by stage"
        note [format "  %6s %6s %8s %8s %8s" Stage Cells Min Mean Max]
        foreach depth [lsort -integer [dict keys $level_times]] {
            lassign [spread [dict get $level_times $depth]] cells level_low level_mean level_high
            note [format "  %6d %6d %8.4f %8.4f %8.4f" $depth $cells $level_low $level_mean $level_high]
        }
        note ""

        # List the clock gates on the way
        if {[dict size $::tree_gates]} {
            note "  Clock gates, by the mean arrival of their registers (stages above the gate and below it)"
            note [format "  %-52s %5s %8s %8s %5s %6s %9s %8s %8s %8s" Gate Above "At CLK" "At GCLK" Below Macros Registers Min Mean Max]
            set rows {}
            dict for {gate entry} $::tree_gates {
                lassign $entry above clock_pin
                set kinds {register {} macro {}}
                set depths {}
                if {[dict exists $by_gate $gate]} {
                    foreach {kind depth time} [dict get $by_gate $gate] {
                        dict lappend kinds $kind $time
                        if {$kind eq "register"} { lappend depths [expr {$depth - $above}] }
                    }
                }
                set input [arrival [sta::find_pin "$gate/$clock_pin"] $name]
                set output [arrival [sta::find_pin "$gate/GCLK"] $name]
                lassign [spread [dict get $kinds register]] gate_count gate_low gate_mean gate_high
                set below [expr {[llength $depths] ? [format %.1f [lindex [spread $depths] 2]] : "-"}]
                lappend rows [list $gate_mean [format "  %-52s %5d %8.4f %8.4f %5s %6d %9d %8.4f %8.4f %8.4f" \
                    [string map {\\ {}} $gate] $above $input $output $below [llength [dict get $kinds macro]] \
                    $gate_count $gate_low $gate_mean $gate_high]]
            }
            foreach row [lsort -real -index 0 $rows] {
                note [lindex $row 1]
            }
            note ""
        }

        # List the macro clock pins
        if {[llength $macro_pins]} {
            note "  Macro clock pins"
            note [format "  %8s %6s  %-44s %s" Arrival Stages Pin "Clock gate"]
            foreach entry [lsort -real -index 0 $macro_pins] {
                lassign $entry time pin_name depth gate
                note [format "  %8.4f %6d  %-44s %s" $time $depth $pin_name $gate]
            }
            note ""
        }

        # Group the registers by distance from the port
        note "  Registers by distance from the port (Manhattan)"
        note [format "  %-14s %6s %8s %8s %8s" "Distance (um)" Sinks Min Mean Max]
        foreach bucket [lsort -integer [dict keys $by_distance]] {
            lassign [spread [dict get $by_distance $bucket]] sinks bucket_low bucket_mean bucket_high
            note [format "  %5d to %5d %6d %8.4f %8.4f %8.4f" [expr {$bucket * 400}] [expr {($bucket + 1) * 400}] \
                $sinks $bucket_low $bucket_mean $bucket_high]
        }
        note ""

        # Name the earliest and latest registers
        set ranked [lsort -real -index 0 $ranked]
        note "  Earliest and latest registers"
        note [format "  %8s %6s %5s %9s  %s" "Arrival" Stages Gates "Distance" Pin]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            lassign $entry time pin_name depth gate_count distance
            note [format "  %8.4f %6d %5d %9.1f  %s" $time $depth $gate_count $distance $pin_name]
        }
        note ""
    }
}

# Take the hold budget apart at the fast corner
# Each step keeps the one before, so the differences add up. The capacitance
# spread goes first, then the derates, then the hold uncertainty.
if {$corner eq "fast" && $stage eq "final"} {
    progress "taking the hold budget apart"
    proc worst_hold {label} {
        set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
        list $label [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]
    }
    set steps [list [worst_hold "as constrained"]]
    set channel [open $spef]
    set text [read $channel]
    close $channel
    regsub {\*C_UNIT [0-9.]+ PF} $text {*C_UNIT 1 PF} text
    set nominal ${stem}_nominal.spef
    set channel [open $nominal w]
    puts -nonewline $channel $text
    close $channel
    unset text
    read_spef $nominal
    file delete $nominal
    lappend steps [worst_hold "nominal capacitance"]
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$kind
        set_timing_derate -late 1.0 -$kind
    }
    lappend steps [worst_hold "and no derates"]
    set_clock_uncertainty -hold 0.0 [all_clocks]
    lappend steps [worst_hold "and no hold uncertainty"]
    note "Worst hold slack as the budget is taken away (ns)"
    set before ""
    foreach step $steps {
        lassign $step label value end_name
        set change ""
        if {$before ne ""} { set change [format %+8.4f [expr {$value - $before}]] }
        note [format "  %-26s %8.4f %8s   %s" $label $value $change $end_name]
        set before $value
    }
    note ""
}

close $out
progress "written to $stem.rpt"
