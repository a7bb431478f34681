# Standard-cell power of one activity window

source flow/settings.tcl
source flow/views.tcl
set_thread_count $::env(THREADS)
set design $::env(POWER_DESIGN)
set activity $::env(POWER_VCD)
set report $::env(POWER_REPORT)
foreach file [list $design $activity] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}

# Read the typical corner of the cells and macros
set view_corner typ_1p20V_25C
read_liberty $platform_dir/lib/sg13g2_stdcell_$view_corner.lib
foreach macro [list $sample_macro $accum_macro] {
    read_liberty [macro_view lib ${macro}_$view_corner.lib]
}

# Read the layout
if {[file extension $design] eq ".def"} {
    foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
read_sdc $::env(SDC_FILE)

# Count the drivers without parasitics
proc unannotated_drivers {} {
    tee -variable text -quiet report_parasitic_annotation
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
        error "no count of unannotated drivers"
    }
    return $count
}
set drivers [unannotated_drivers]

# Estimate, extract or read the parasitics
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement"
} elseif {$parasitics eq "extract"} {
    # Refuse a layout without routes, whose extraction would hold pin loads alone
    set routed 0
    set signal_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed < 0.99 * $signal_nets} {
        error "$routed of $signal_nets signal nets are routed, so there is nothing to extract"
    }

    # Pass the extraction through a SPEF, since timing and power read only that
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "Parasitics: extracted from $routed routed nets"
} else {
    read_spef $parasitics
    puts "Parasitics: read from [file tail $parasitics]"
}

# Refuse parasitics that miss many drivers
# Unconnected outputs (Q_N of most registers, unused macro outputs) never
# get any, so about one driver in ten stays without.
set missing [unannotated_drivers]
puts "Drivers with parasitics: [expr {$drivers - $missing}] of $drivers"
if {$missing > 0.25 * $drivers} {
    error "$missing of $drivers drivers have no parasitics"
}

# Annotate the pins from the dump
read_vcd -scope $::env(POWER_SCOPE) $activity
tee -variable annotation report_activity_annotation
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*vcd\s+([0-9]+)} $line -> count]} {
        set annotated $count
    } elseif {[regexp {^\s*unannotated\s+([0-9]+)} $line -> count]} {
        set unannotated $count
    }
}
set pins [expr {$annotated + $unannotated}]
puts "Annotated pins: $annotated of $pins"

# Refuse a dump that misses pins, since their activity would be guessed
if {$pins == 0 || $annotated < 0.95 * $pins} {
    error "the dump gives the activity of $annotated of $pins pins, less than 95%"
}

# Report the groups and the busiest cells
report_power > $report
report_power -highest_power_instances 25 >> $report
puts [read [set channel [open $report]]][close $channel]

# Sum the standard cells by unit
# Only registers, clock gates and tie cells keep their unit's prefix, so the
# logic, repair buffers and clock tree are summed apart.
set corner [sta::cmd_corner]
set units [dict create]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {![regexp {^(u_[a-z_]+)} $name -> unit]} {
        set unit [expr {[string match clk* $name] ? "clock tree" : "logic and buffers"}]
    }
    if {![dict exists $units $unit]} {
        dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + [lindex [sta::instance_power $inst $corner] 3]}]
}
set channel [open $report a]
puts $channel "\nStandard cells by unit (mW)"
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $units] {
    puts $channel [format "  %-20s %8.4f" $unit [expr {1e3 * $power}]]
}
close $channel

# Total less the macros and pads
# design_power lists internal, switching, leakage and total for the groups
# total, sequential, combinational, clock, macro and pad, in that order.
set groups [sta::design_power $corner]
set total [lindex $groups 3]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
foreach {name index} {sequential 7 combinational 11 clock 15} {
    puts [format "Power %s: %.4f mW" $name [expr {1e3 * [lindex $groups $index]}]]
}
puts [format "Power macros: %.4f mW" [expr {1e3 * $macro}]]
puts [format "Standard-cell power: %.4f mW" [expr {1e3 * ($total - $macro - $pad)}]]
