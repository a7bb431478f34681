# Common setup of the stages after placement

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read both corners
# The kit ships the macros' fast view at -55 C only, so it stands in for -40 C.
source flow/views.tcl
define_corners slow fast
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $cell_lib $macro_libs] {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_$fast_cell_corner.lib
foreach macro [list $sample_macro $accum_macro] {
    read_liberty -corner fast [macro_view lib ${macro}_$fast_macro_corner.lib]
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Run the router's own additions to a step, where the tool layer has some
proc hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# Read the constraints, stopping on a name that matches nothing
proc read_constraints {} {
    tee -variable ::sdc_log [list read_sdc $::env(SDC_FILE)]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $::sdc_log]} {
        error "$::env(SDC_FILE) names objects that the design lacks"
    }
    source $::platform_dir/setRC.tcl
}

# Read a stage's database behind the clock tree
proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    set ::clock_tree_built 1
    read_constraints
}

# Extract the routed wires and time each corner on its own spread of capacitance
proc extract_corners {stem} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    foreach corner {slow fast} {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_spread $corner] PF"] $text]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
    file delete $stem.spef
}

# Write slack, hold and limits at each corner
proc report_corners {file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        puts $channel [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    puts $channel [format "Slew violations %d, capacitance violations %d, fanout violations %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {![$master isBlock]} { incr cells }
    }
    puts $channel [format "Cells %d, utilization %.2f%%" $cells [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
    foreach {corner side} {slow max fast min} {
        puts $channel "Worst $side paths at $corner (slack ns, start, end)"
        foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 5 -sort_by_slack] {
            puts $channel [format "  %8.3f  %s  ->  %s" [expr {[$path slack] * 1e9}] \
                [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        }
    }
    close $channel
    puts [read [set channel [open $file]]][close $channel]
}
