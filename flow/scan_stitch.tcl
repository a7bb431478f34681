# Scan chains by location

# Follow a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] ni {GATE SCE}} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { return "" }
        if {[string match *inv* [[$inst getMaster] getName]]} { incr inversions }
        set iterm [lindex $inputs 0]
    }
}

# List the input pins and ports on a net
proc loads {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    concat $found [$net getBTerms]
}

# Name what drives a net, behind buffers and inverters: a port, a constant, a flop or logic
proc data_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq $::scan_cell} { return $driver }
        if {[string match *tie* $master]} break
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return logic }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return const
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    lassign [clock_source [$inst findITerm CLK]] clock inversions
    if {$clock eq "" || $inversions % 2} {
        error "[$inst getName] has no rising clock from a port"
    }
    dict lappend domains $clock $inst
}

# Keep each synchronizer's first stage in front of its second
# A first stage takes its data from a port, a constant or the other clock and
# feeds only the next flop. A chain that ended on it would give it a second reader.
set follower {}
set followed {}
dict for {clock insts} $domains {
    foreach inst $insts {
        set q [[$inst findITerm Q] getNet]
        set next [loads $q]
        if {[llength $next] != 1 || ![string match *dbITerm $next]} continue
        if {[[$next getMTerm] getName] ne "D" || [[$next getInst] getMaster] ne [$inst getMaster]} continue
        set source [data_source [[$inst findITerm D] getNet]]
        if {[string match *dbInst $source]} {
            set source [expr {[lindex [clock_source [$source findITerm CLK]] 0] eq $clock ? "same" : "other"}]
        }
        if {$source in {const port other}} {
            dict set follower $inst [$next getInst]
            dict set followed [$next getInst] 1
        }
    }
}

# Where the settings ask, keep each kept stage in front of the flop that its output alone feeds
# A catch register takes a short reset in front of a synchronizer, whose first
# stage then samples a flop, so it must stay in front of the second stage too.
set grown [expr {[info exists ::scan_catch_stages] && $::scan_catch_stages}]
while {$grown} {
    set grown 0
    dict for {clock insts} $domains {
        foreach inst $insts {
            if {[dict exists $follower $inst] || ![dict exists $followed $inst]} continue
            set next [loads [[$inst findITerm Q] getNet]]
            if {[llength $next] != 1 || ![string match *dbITerm $next]} continue
            if {[[$next getMTerm] getName] ne "D" || [[$next getInst] getMaster] ne [$inst getMaster]} continue
            dict set follower $inst [$next getInst]
            dict set followed [$next getInst] 1
            set grown 1
        }
    }
}

# Split a clock's flops into balanced chains of nearby flops
proc plan_chains {insts count} {
    set units {}
    foreach inst $insts {
        if {[dict exists $::followed $inst]} continue
        set unit [list $inst]
        while {[dict exists $::follower [lindex $unit end]]} {
            lappend unit [dict get $::follower [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    set units [lsort -integer -index 0 $units]
    set total [llength $insts]
    set chains {}
    set taken 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set quota [expr {($total * ($chain + 1)) / $count}]
        set group {}
        while {$taken < $quota && [llength $units]} {
            set units [lassign $units unit]
            lappend group $unit
            incr taken [llength [lindex $unit 2]]
        }
        # Run north along the west half of the group and back south along the east half
        set half [expr {[llength $group] / 2}]
        set north [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $group $half end]]
        set flops {}
        foreach unit [concat $north $south] { lappend flops {*}[lindex $unit 2] }
        lappend chains $flops
    }
    return $chains
}

# Connect one chain from its scan input to its scan output
proc stitch {flops scan_in scan_out} {
    set block $::block
    set port [$block findBTerm $scan_in]
    if {[$port getNet] eq "NULL"} { $port connect [odb::dbNet_create $block $scan_in] }
    set previous [$port getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$q getNet]
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    $port connect $previous

    # Drop the tie that held the output low
    if {$old ne "NULL" && ![llength [loads $old]]} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
}

set chain 0
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
    foreach flops [plan_chains [dict get $domains $clock] $count] {
        stitch $flops scan_in\[$chain\] scan_out\[$chain\]
        puts [format "Chain %d on %s: %d flops, from %s to %s" $chain $clock [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
    dict unset domains $clock
}
if {[dict size $domains]} { error "scan flops on clocks without a chain: [dict keys $domains]" }
