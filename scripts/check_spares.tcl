# Spare cell check of vicuna_sma

source flow/settings.tcl
set problems 0

proc fail {text} {
    puts "  FAIL $text"
    incr ::problems
}

proc check {title} {
    puts "Checking $title"
}

set files [list $::env(LAYOUT_ODB) $::env(SPARE_LIST) $::env(FLOORPLAN_DEF)]
if {[info exists ::env(USED_SPARES)]} { lappend files $::env(USED_SPARES) }
foreach file $files {
    if {![file readable $file]} {
        puts "SPARE CHECK FAIL: $file is missing"
        exit 1
    }
}
foreach name {spare_cluster_mix spare_channel_mix spare_tie_cell spare_tie_fanout spare_area_cap} {
    if {![info exists $name]} {
        puts "SPARE CHECK FAIL: the settings have no $name"
        exit 1
    }
}

read_db $::env(LAYOUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {double($value) / $::dbu} }

# Read the spare list: group kind cell instance x y orientation
check "spare list [file tail $::env(SPARE_LIST)]"
set planned {}
set groups {}
set group_cells {}
set channel [open $::env(SPARE_LIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 7} { fail "unparsed line in the spare list: $line"; continue }
    lassign $line group kind cell name x y orient
    dict set planned $name [list $group $kind $cell $x $y $orient]
    dict set groups $group $kind
    dict lappend group_cells $group $cell
}
close $channel
puts "  [dict size $planned] spares in [dict size $groups] groups"
if {![dict size $planned]} { fail "the spare list is empty" }

# Read the used spares, if a change has used any: instance cell role
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
    check "used spares [file tail $::env(USED_SPARES)]"
    set channel [open $::env(USED_SPARES)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S.*?)\s*$} $line -> name cell role]} {
            fail "unparsed line in the used list: $line"
            continue
        }
        if {[dict exists $used_spares $name]} { fail "$name is listed twice as used"; continue }
        if {![dict exists $planned $name]} { fail "$name is used but not in the spare list"; continue }
        set planned_cell [lindex [dict get $planned $name] 2]
        if {$cell ne $planned_cell} { fail "$name is listed as $cell, the spare list has $planned_cell" }
        if {$planned_cell eq $spare_tie_cell} { fail "$name is a tie cell of the spares" }
        dict set used_spares $name $role
    }
    close $channel
    puts "  [dict size $used_spares] of [dict size $planned] spares used"
    if {![dict size $used_spares]} { fail "the used list names no spare" }
}

# Drivers of a net, as port or instance/pin
proc drivers_of {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found "port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $found
}

# Loads of a net other than its driver pin
proc loads_of {net driver} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return $found
}

# Input pins of a cell, supplies aside
proc inputs_of {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
    }
    return $pins
}

# The full mix of each group, with the ties that its inputs need
check "mix of every cluster and channel group"
set kinds {cluster 0 channel 0}
dict for {group kind} $groups {
    set mix [expr {$kind eq "cluster" ? $spare_cluster_mix : $spare_channel_mix}]
    dict incr kinds $kind
    set want {}
    set pins 0
    foreach {cell count} $mix {
        dict incr want $cell $count
        incr pins [expr {$count * [llength [inputs_of [$db findMaster $cell]]]}]
    }
    dict incr want $spare_tie_cell [expr {($pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set have {}
    foreach cell [dict get $group_cells $group] { dict incr have $cell }
    foreach cell [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
        set n_want [expr {[dict exists $want $cell] ? [dict get $want $cell] : 0}]
        set n_have [expr {[dict exists $have $cell] ? [dict get $have $cell] : 0}]
        if {$n_want != $n_have} { fail "$kind group $group lists $n_have of $cell, its mix has $n_want" }
    }
}
puts "  [dict get $kinds cluster] clusters and [dict get $kinds channel] channel groups"

# Every spare stands at its planned place, fixed and dont_touch, and no other cell is named as a spare
check "places, placement status and dont_touch"
set found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr found
    if {![dict exists $planned $name]} { fail "$name is not in the spare list"; continue }
    lassign [dict get $planned $name] group kind cell x y orient
    if {[[$inst getMaster] getName] ne $cell} { fail "$name is [[$inst getMaster] getName], planned $cell" }
    lassign [$inst getLocation] lx ly
    if {abs([microns $lx] - $x) > 0.0005 || abs([microns $ly] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
        fail [format "%s stands at (%.3f %.3f) %s, planned (%.3f %.3f) %s" $name [microns $lx] [microns $ly] [$inst getOrient] $x $y $orient]
    }
    if {[dict exists $used_spares $name]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
}
dict for {name entry} $planned {
    if {[$block findInst $name] eq "NULL"} { fail "$name is missing from the layout" }
}
puts "  $found spares in the layout"

# Ties: every input of a spare on a tie net of its own group, driven by a spare tie cell,
# with no more than the fanout limit and nothing else on it
check "tie nets and spare inputs"
set tie_nets 0
set tied_pins 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $planned $name] || [dict exists $used_spares $name]} continue
    set group [lindex [dict get $planned $name] 0]
    set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie_cell}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} { fail "$pin is not tied"; continue }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
            }
            if {[llength [$net getBTerms]]} { fail "$pin is on a port net [$net getName]" }
            if {![string match "spare_${group}_*" $driver] || ![dict exists $planned $driver] ||
                [lindex [dict get $planned $driver] 2] ne $spare_tie_cell} {
                fail "$pin is not tied by a tie cell of its group (net [$net getName], driver '$driver')"
                continue
            }
            incr tied_pins
        } elseif {$is_tie} {
            if {$net eq "NULL"} continue
            incr tie_nets
            set loads 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set load [[$other getInst] getName]
                if {![string match "spare_${group}_*" $load]} { fail "tie net [$net getName] reaches $load/[[$other getMTerm] getName], outside its group" }
                incr loads
            }
            if {[llength [$net getBTerms]]} { fail "tie net [$net getName] reaches a port" }
            if {$loads > $spare_tie_fanout} { fail "tie net [$net getName] has $loads loads, over $spare_tie_fanout" }
            if {![$net isDoNotTouch]} { fail "tie net [$net getName] is not dont_touch" }
        } else {
            # Spare outputs stay open
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$others} { fail "$pin output is connected to net [$net getName] with $others other pins" }
        }
    }
}
puts "  $tied_pins spare inputs tied on $tie_nets tie nets"

# Scan: no spare flop on a chain
check "spare flops outside the scan chains"
set flops 0
foreach inst [$block getInsts] {
    if {![dict exists $planned [$inst getName]] || [dict exists $used_spares [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    incr flops
    foreach pin {SCD SCE D CLK RESET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is open"; continue }
        if {![string match spare_* [[$iterm getNet] getName]]} { fail "[$inst getName]/$pin is on [[$iterm getNet] getName]" }
    }
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            fail "[$inst getName]/$pin drives [[$iterm getNet] getName]"
        }
    }
}
puts "  $flops spare flops, each with scan data, scan enable, data, clock and reset tied low"

# Used spares: every input off the ties and on a driven net, an output with a load
if {[dict size $used_spares]} {
    check "used spares and what they connect"
    dict for {name role} $used_spares {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        puts "  $name ([[$inst getMaster] getName]): $role"
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend inputs $iterm } else { lappend outputs $iterm }
        }
        foreach iterm $inputs {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} { fail "$name/$pin is open"; continue }
            set drivers [drivers_of $net]
            if {![llength $drivers]} { set drivers nothing }
            puts "    $pin <- [$net getName] from [join $drivers {, }]"
            if {$drivers eq "nothing"} { fail "$name/$pin is on [$net getName], which nothing drives" }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver_name [[$driver getInst] getName]
                if {[dict exists $planned $driver_name] && [lindex [dict get $planned $driver_name] 2] eq $spare_tie_cell} {
                    fail "$name/$pin is still on the tie net [$net getName]"
                }
            }
        }
        set loaded 0
        foreach iterm $outputs {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set loads {}
            if {$net ne "NULL"} { set loads [loads_of $net $iterm] }
            if {![llength $loads]} {
                puts "    $pin -> open"
                continue
            }
            incr loaded
            set shown [lrange $loads 0 5]
            if {[llength $loads] > 6} { lappend shown "and [expr {[llength $loads] - 6}] more" }
            puts "    $pin -> [$net getName], [llength $loads] loads: [join $shown {, }]"
        }
        if {!$loaded} { fail "$name is used, but its output drives no load" }
    }

    # Spares left of each kind
    check "spares left of each kind"
    set totals {}
    set left {}
    dict for {name entry} $planned {
        set cell [lindex $entry 2]
        dict incr totals $cell
        if {![dict exists $used_spares $name]} { dict incr left $cell }
    }
    foreach cell [lsort [dict keys $totals]] {
        set count [expr {[dict exists $left $cell] ? [dict get $left $cell] : 0}]
        puts [format "  %-18s %4d of %4d left" $cell $count [dict get $totals $cell]]
    }
}

# Area and the utilization band at the floorplan
check "spare area and starting utilization"
set area 0.0
dict for {name entry} $planned {
    set master [$db findMaster [lindex $entry 2]]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used 0.0
set channel [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { fail "unknown master $master_name in the floorplan"; continue }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $channel
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set before [expr {100.0 * $used / $core_area}]
set after [expr {100.0 * ($used + $area) / $core_area}]
puts [format "  %d spares, %.1f um2 (cap %.1f um2)" [dict size $planned] $area $spare_area_cap]
puts [format "  starting utilization %.2f%% without spares, %.2f%% with them, aim %.1f%%" $before $after [expr {100.0 * $core_utilization}]]
if {$area > $spare_area_cap} { fail "spare area passes the cap" }
if {abs($after - 100.0 * $core_utilization) > 0.5} { fail "utilization with the spares is more than half a point off" }

# Verdict
if {$problems} {
    puts "SPARE CHECK FAIL: $problems problems in $::env(LAYOUT_ODB)"
    exit 1
}
if {[dict size $used_spares]} {
    puts [format "SPARE CHECK PASS: %d spares, %d of them used, %.1f um2, in %s" [dict size $planned] [dict size $used_spares] $area $::env(LAYOUT_ODB)]
} else {
    puts [format "SPARE CHECK PASS: %d spares, %.1f um2, in %s" [dict size $planned] $area $::env(LAYOUT_ODB)]
}
exit 0
