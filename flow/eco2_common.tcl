# Common setup of the release 1.4 change

source flow/corners.tcl
source scripts/clock_report.tcl
set start_dir $::env(START_DIR)
set ::clock_tree_built 1

# Fanout limit of the constraints and of the cells' Liberty, on clocks too
set fanout_limit 8

proc plain {name} { string map {\\ {}} $name }

# Find a register by its RTL name, which synthesis extends with a $ suffix
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [plain [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# List the pins of every signal net
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Take the wires of every net as signatures
proc wire_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            lappend data [$wire getData $i] [$wire getOpcode $i]
        }
        dict set signatures [$net getName] $data
    }
    return $signatures
}

# Follow a clock net up through buffers and inverters to the net that roots its branch
proc clock_root {net} {
    while 1 {
        set source [driver $net]
        if {$source eq ""} { return [$net getName] }
        set master [[$source getInst] getMaster]
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return [$net getName] }
        set net [[[$source getInst] findITerm A] getNet]
    }
}

# Spread of the clock arrivals at the sinks of the given nets, as min max in ns
proc clock_spread {clock nets corner} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set times [clock_report_arrivals [get_clocks $clock] $corner $pins]
    if {![llength $times]} { return {untimed untimed} }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Take the worst slack of the paths to or from a pin
proc slack_to {pin side scene} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scene $scene]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "untimed"}
}

proc slack_from {pin side scene} {
    set paths [find_timing_paths -from [get_pins $pin] -path_delay $side -scene $scene]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "untimed"}
}
