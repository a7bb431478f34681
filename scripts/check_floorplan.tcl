# Floorplan check of vicuna_sma

source flow/settings.tcl
set placed_def $::env(PLACED_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
set problems 0

proc fail {text} {
    puts "  FAIL $text"
    incr ::problems
}

proc check {title} {
    puts "Checking $title"
}

proc microns {value} { expr {double($value) / $::dbu} }

set files [list $floorplan_def $placed_def]
foreach name {SPARE_LIST USED_SPARES} {
    if {[info exists ::env($name)]} { lappend files $::env($name) }
}
if {[info exists ::env(USED_SPARES)] && ![info exists ::env(SPARE_LIST)]} {
    puts "FLOORPLAN CHECK FAIL: USED_SPARES is set without SPARE_LIST"
    exit 1
}
foreach file $files {
    if {![file readable $file]} {
        puts "FLOORPLAN CHECK FAIL: $file is missing"
        exit 1
    }
}

source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at the floorplan
check "utilization at the floorplan ([file tail $floorplan_def])"
set used 0.0
set channel [open $floorplan_def]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { fail "unknown master $master_name"; continue }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $channel
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]

# Count the spare cells of the placed layout, which are added after the floorplan
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_cells
}
if {$spare_cells} {
    puts [format "  %.2f%% without the %d spare cells (%.1f um2)" $utilization $spare_cells $spare_area]
    set utilization [expr {$utilization + 100.0 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}]
}
puts [format "  %.2f%% of the core, aim %.1f%%" $utilization [expr {100.0 * $core_utilization}]]
if {abs($utilization - 100.0 * $core_utilization) > 0.5} { fail "utilization is more than half a point off" }

# Outline
check "die outline, core aspect and die margins"
puts [format "  die %.2f x %.2f um, frozen at %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
if {abs([microns [$die dx]] - $die_width) > 0.005 || abs([microns [$die dy]] - $die_height) > 0.005} {
    fail "die is not the frozen outline"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "  core %.2f x %.2f um, width over height %.4f" [microns [$core dx]] [microns [$core dy]] $aspect]
if {abs($aspect / $core_aspect - 1.0) > 0.005} { fail "core is not $core_aspect:1 within 0.5%" }
set margins [list \
    west [microns [expr {[$core xMin] - [$die xMin]}]] $die_margin_west \
    east [microns [expr {[$die xMax] - [$core xMax]}]] $die_margin_east \
    south [microns [expr {[$core yMin] - [$die yMin]}]] $die_margin_south \
    north [microns [expr {[$die yMax] - [$core yMax]}]] $die_margin_north]
foreach {side margin aim} $margins {
    puts [format "  %s margin %.3f um" $side $margin]
    if {abs($margin - $aim) > 0.005} { fail "$side margin is not $aim um" }
}

# Macros
check "macro orientations, grid, pins and halos"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts "  [llength $macros] macros"
if {[llength $macros] != 8} { fail "expected 8 macros" }
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [expr {int(round([[$db getTech] getManufacturingGrid]))}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "$name is $orient" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "$name is off the row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }

    # Find the edge that holds its signal pins
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    set side [expr {$pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north"}]

    # Measure the free space in front of the pins
    set gap [expr {$side eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMax] <= [$box xMin] || [$near xMin] >= [$box xMax]} continue
        if {$side eq "south" && [$near yMax] <= [$box yMin]} {
            set gap [expr {min($gap, [$box yMin] - [$near yMax])}]
        } elseif {$side eq "north" && [$near yMin] >= [$box yMax]} {
            set gap [expr {min($gap, [$near yMin] - [$box yMax])}]
        }
        set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {max($dx, $dy) < round($macro_halo * $dbu)} { fail "[$other getName] lies in the halo of $name" }
    }
    puts [format "  %-40s %s at (%.2f, %.2f), pins %s, %.1f um free" $name $orient \
        [microns [$box xMin]] [microns [$box yMin]] $side [microns $gap]]
    if {[microns $gap] < $channel_min} { fail "$name faces no channel with its pins" }
}

# Macro places and orientations against a reference layout, read into a database of its own
if {[info exists ::env(MACRO_REFERENCE_DEF)]} {
    set reference_def $::env(MACRO_REFERENCE_DEF)
    check "macro places against [file tail $reference_def]"
    if {![file readable $reference_def]} {
        fail "$reference_def is missing"
    } else {
        set reference [odb::dbDatabase_create]
        foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
            odb::read_lef $reference $lef
        }
        odb::read_def [$reference getTech] $reference_def
        set reference_macros 0
        foreach other [[[$reference getChip] getBlock] getInsts] {
            if {![[$other getMaster] isBlock]} continue
            incr reference_macros
            set inst [$block findInst [$other getName]]
            if {$inst eq "NULL"} { fail "[$other getName] is missing"; continue }
            if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
                fail "[$inst getName] stands at [$inst getLocation] [$inst getOrient], the reference at [$other getLocation] [$other getOrient]"
            }
        }
        puts "  $reference_macros macros of the reference compared"
        if {$reference_macros != [llength $macros]} { fail "the reference holds $reference_macros macros" }
    }
}

# Pins
check "pins by edge and layer"
set edge_tolerance [expr {round(2.0 * $dbu)}]
set allowed_layers {Metal2 Metal3 Metal4 Metal5}
set counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $strap_layer} { fail "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    switch -glob -- $name {
        s_* { set edge west }
        r_* { set edge east }
        default { set edge south }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fail "$name has no pin"; continue }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed_layers} { fail "$name on $layer" }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
            lassign [lsort -integer -stride 2 -index 0 $distances] distance found
            if {$distance > $edge_tolerance} { set found inside }
            if {$found ne $edge} { fail "$name lies on the $found edge, not the $edge" }
            if {$name eq "clk"} {
                set offset [microns [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
                puts [format "  clk %.2f um from the middle of the south edge" $offset]
                if {abs($offset) > 0.02 * [microns [$die dx]]} { fail "clk is not near the middle of the south edge" }
            }
        }
    }
    dict incr counts $edge
}
dict for {edge count} $counts { puts "  $count signal pins on the $edge edge" }

# Layers of wires
check "signal and supply layers ([file tail $placed_def])"
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set section ""
set counts {NETS 0 SPECIALNETS 0}
set channel [open $placed_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS)\s} $line -> section]} continue
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section ""; continue }
    if {$section eq ""} continue
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)} $line] {
        dict incr counts $section
        if {$section eq "NETS" && $layer ni $signal_layers} { fail "signal wire on $layer: [string trim $line]" }
        if {$section eq "SPECIALNETS" && $layer eq "TopMetal2"} { fail "supply wire on TopMetal2" }
    }
    if {$section eq "SPECIALNETS" && [regexp {TopVia2} $line]} { fail "supply via up to TopMetal2" }
}
close $channel
puts "  [dict get $counts NETS] signal and [dict get $counts SPECIALNETS] supply segments read"

# Scan chains
check "scan chains"

# Cells that pass a signal through unchanged or inverted
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Input pins and ports reached from a net, through repeaters
proc reached {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[reached [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The driver of a net, behind repeaters: a port, an instance pin or nothing
proc source_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} { return $iterm }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { return [source_of [$input getNet]] }
        }
    }
    return ""
}

# The port whose clock reaches a pin, through gates and repeaters
proc clock_of {iterm} {
    set driver [source_of [$iterm getNet]]
    while {$driver ne "" && [string match *dbITerm $driver]} {
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq $::scan_cell} { return "" }
        set driver [source_of [$clock_pin getNet]]
    }
    expr {$driver eq "" ? "" : [$driver getName]}
}

# Read the spare flops of the spare list and those that a change used
# A used spare flop is a scan flop like any other, so only the unused ones are exempt.
set exempt {}
if {[info exists ::env(SPARE_LIST)]} {
    set used_spares {}
    if {[info exists ::env(USED_SPARES)]} {
        set channel [open $::env(USED_SPARES)]
        while {[gets $channel line] >= 0} {
            if {![regexp {^\s*(#|$)} $line]} { dict set used_spares [lindex [regexp -all -inline {\S+} $line] 0] 1 }
        }
        close $channel
    }
    set listed 0
    set channel [open $::env(SPARE_LIST)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign [regexp -all -inline {\S+} $line] group kind cell name
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { fail "unknown master $cell in the spare list"; continue }
        if {[$master findMTerm SCD] eq "NULL"} continue
        incr listed
        if {![dict exists $used_spares $name]} { dict set exempt $name 1 }
    }
    close $channel
    puts "  [expr {$listed - [dict size $exempt]}] of the $listed spare flops in [file tail $::env(SPARE_LIST)] used, the rest exempt"
    if {!$listed} { fail "the spare list holds no flop" }
}

# Spare flops stay off the chains: their clock is tied low and a metal-only change may take them
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[info exists ::env(SPARE_LIST)] ? [dict exists $exempt $name] : [string match spare_* $name]} {
        lappend spare_flops $inst
        dict unset exempt $name
    } else {
        dict set scan_flops $inst 0
    }
}
foreach name [dict keys $exempt] {
    fail "spare flop $name of the spare list is missing from the layout"
}
puts "  [dict size $scan_flops] scan flops"
if {[llength $spare_flops] && [info exists ::env(SPARE_LIST)]} {
    puts "  [llength $spare_flops] unused spare flops are the only ones left off the chains, since they are no clock sink and stay free for a metal-only change"
} elseif {[llength $spare_flops]} {
    puts "  [llength $spare_flops] spare flops (spare_*) are the only ones left off the chains, since they are no clock sink and stay free for a metal-only change"
}
set chain_clocks {}
foreach {clock count} $scan_chains {
    lappend chain_clocks {*}[lrepeat $count $clock]
}
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $chain has no ports"; continue }
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [reached $net] {
            if {[string match *dbBTerm $load]} {
                if {$load eq $scan_out} { set ended 1 }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {$ended && ![llength $next]} break
        if {[llength $next] != 1} { fail "chain $chain forks or breaks after [llength $flops] flops"; break }
        set inst [lindex $next 0]
        if {![dict exists $scan_flops $inst]} { fail "chain $chain holds [$inst getName], which is exempt from the chains"; break }
        if {[dict get $scan_flops $inst]} { fail "chain $chain loops at [$inst getName]"; break }
        dict set scan_flops $inst 1
        lappend flops $inst
        set flop_clock [clock_of [$inst findITerm CLK]]
        if {$flop_clock ne $clock} { fail "chain $chain holds [$inst getName] on clock '$flop_clock'" }
        set net [[$inst findITerm Q] getNet]
    }
    dict lappend lengths $clock [llength $flops]
    if {![llength $flops]} continue

    # A synchronizer's first stage must not end the chain
    set last [lindex $flops end]
    set feeds_flop 0
    foreach load [reached [[$last findITerm Q] getNet]] {
        if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "D"} { set feeds_flop 1 }
    }
    set data [source_of [[$last findITerm D] getNet]]
    set foreign [expr {$data eq "" || [string match *dbBTerm $data] ||
        [string match *tie* [[[$data getInst] getMaster] getName]] ||
        ([[$data getInst] findITerm SCD] ne "NULL" && [clock_of [[$data getInst] findITerm CLK]] ne $clock)}]
    if {$feeds_flop && $foreign} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
    puts [format "  chain %d on %s: %d flops, ends on %s" $chain $clock [llength $flops] [$last getName]]
}
set missed {}
dict for {inst seen} $scan_flops {
    if {!$seen} { lappend missed [$inst getName] }
}
if {[llength $missed] > 10} {
    fail "[llength $missed] scan flops are on no chain, among them [join [lrange $missed 0 9] {, }]"
} elseif {[llength $missed]} {
    fail "[llength $missed] scan flops are on no chain: [join $missed {, }]"
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2} {
        fail "the chains on $clock differ by more than two flops"
    }
}

# Scan enable
check "scan_en at every scan pin"
set enabled 0
foreach load [reached [[$block findBTerm scan_en] getNet]] {
    if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SCE"} { incr enabled }
}
set scan_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && $inst ni $spare_flops} { incr scan_pins }
}
puts "  $enabled of $scan_pins SCE pins"
if {$enabled != $scan_pins} { fail "scan_en misses [expr {$scan_pins - $enabled}] SCE pins" }

# Verdict
if {$problems} {
    puts "FLOORPLAN CHECK FAIL: $problems problems in $placed_def"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $placed_def"
exit 0
