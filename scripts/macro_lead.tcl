# Macro clock lead and SRAM timing

source flow/settings.tcl
source flow/views.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set layout_dir [setting LAYOUT_DIR build/flow]
set corner [setting CORNER slow]
set sdc [setting SDC_FILE constraints/vicuna_sma_func.sdc]
set table [setting LEAD_TABLE build/paths/lead_$corner.txt]
set_thread_count [setting THREADS 4]
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }

# Read the layout and one corner
if {$corner eq "slow"} {
    set libraries [concat $cell_lib $macro_libs]
} else {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$fast_cell_corner.lib]
    foreach macro [list $sample_macro $accum_macro] {
        lappend libraries [macro_view lib ${macro}_$fast_macro_corner.lib]
    }
}
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $layout_dir/final.def
set spef $layout_dir/final_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
set block [ord::get_db_block]
puts "macro lead: $layout_dir/final.def at $corner, $sdc"

# Take the clock arrival at a pin midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no clk arrival at [get_full_name $pin]"
}

proc worst_slack_of {side pins} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -sort_by_slack] {
        set worst [expr {[$path slack] * 1e9}]
    }
    return $worst
}

# Find the registers behind a pin, through the repair buffers and inverters on its net
proc read_registers {pin} {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [$load instance]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
            set found [concat $found [read_registers [get_pins -of_objects $cell -filter "direction == output"]]]
        } else {
            lappend found [get_full_name $cell]
        }
    }
    return $found
}

# Lead of each macro port over its read registers, and its worst read setup and input hold
set out [open $table w]
puts $out [format "%-8s %-5s %-4s %8s %8s %8s %8s %8s %8s" Macro Port Corner Clock "Reg min" "Reg mean" Lead "Read setup" "Input hold"]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    regexp {u_(accum|sample)_ram\\?\[(\d)\\?\]} $inst -> kind index
    set label [expr {$kind eq "accum" ? "A$index" : "S$index"}]
    set name [string map {\\ {}} $inst]
    foreach port {A B} {
        set clock_pin [get_pins -quiet "$name/${port}_CLK"]
        if {![llength $clock_pin]} continue
        set registers {}
        foreach dout [get_pins -quiet "$name/${port}_DOUT*"] {
            foreach register [read_registers $dout] {
                lappend registers [get_pins "$register/CLK"]
            }
        }
        set inputs [get_pins -quiet "$name/${port}_*" -filter "direction == input"]
        set hold [worst_slack_of min $inputs]
        set macro_time [arrival $clock_pin]
        if {[llength $registers]} {
            set times [lmap pin $registers { arrival $pin }]
            set low [tcl::mathfunc::min {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set setup [worst_slack_of max [lmap pin $registers { get_pins "[get_full_name [$pin instance]]/D" }]]
            puts $out [format "%-8s %-5s %-4s %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" $label $port $corner \
                $macro_time $low $mean [expr {$low - $macro_time}] $setup $hold]
        } else {
            puts $out [format "%-8s %-5s %-4s %8.4f %8s %8s %8s %8s %8.4f" $label $port $corner $macro_time - - - - $hold]
        }
    }
}
close $out
puts [read [set channel [open $table]]][close $channel]
