# Clock tree insertion delay and skew

# Take each pin midway between its early and late rising arrival
# This is how the constraints measure the mean arrival for the port budgets.
proc clock_report_arrivals {clock corner pins} {
    set head "([get_name $clock] ^) r "
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    return $times
}

proc clock_report_row {clock corner kind times} {
    if {![llength $times]} {
        return [format "%-6s %-6s %-10s %6d" $clock $corner $kind 0]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%-6s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind [llength $times] $low $mean $high [expr {$high - $low}]
}

# Print the table for every clock and corner, macros apart
proc clock_report {{file ""}} {
    set lines [list [format "%-6s %-6s %-10s %6s %8s %8s %8s %8s" Clock Corner Sinks Count "Min ns" "Mean ns" "Max ns" "Skew ns"]]
    set corners [lmap scene [sta::scenes] { $scene name }]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend macros $pin
            } else {
                lappend registers $pin
            }
        }
        foreach corner $corners {
            lappend lines [clock_report_row $name $corner registers [clock_report_arrivals $clock $corner $registers]]
            if {[llength $macros]} {
                lappend lines [clock_report_row $name $corner macros [clock_report_arrivals $clock $corner $macros]]
            }
        }
    }
    set table [join $lines \n]
    puts $table
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel $table
        close $channel
    }
}
