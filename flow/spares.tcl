# Spare cells after global placement

source flow/common.tcl

# Start from the global placement of the layout without spares
# Macros, read registers, pins and rows are all found by query below.
set flow_dir $::env(SPARE_BASE)
read_stage 3_global_place
set flow_dir $::env(FLOW_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

set core [$block getCoreArea]
set die [$block getDieArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set halo [units $macro_halo]

# Boxes are {xl yl xh yh} in database units
proc overlaps {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc box_text {box} { format "(%.2f %.2f) (%.2f %.2f)" {*}[lmap v $box { microns $v }] }

# Keep-outs: macros with their halos
set macros {}
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    lassign [box_of [$inst getBBox]] xl yl xh yh
    lappend keep_out [list [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]]
}
set macro_boxes $keep_out
puts "[llength $macros] macros"

# Keep-outs: the read-register rows, the whole width of each macro (with its halo) in
# front of its DOUT pins, and every read register itself
set read_zones {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] xl yl xh yh
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pin_y [[$iterm getBBox] yMin]
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend keep_out [box_of [[$other getInst] getBBox]] }
        }
    }
    if {![llength $pin_y]} continue
    set depth [expr {$read_register_rows * $row_height + $row_height}]
    if {abs([lindex $pin_y 0] - $yl) < abs([lindex $pin_y 0] - $yh)} {
        set zone [list [expr {$xl - $halo}] [expr {$yl - $halo - $depth}] [expr {$xh + $halo}] [expr {$yl - $halo}]]
    } else {
        set zone [list [expr {$xl - $halo}] [expr {$yh + $halo}] [expr {$xh + $halo}] [expr {$yh + $halo + $depth}]]
    }
    lappend read_zones $zone
    lappend keep_out $zone
}
puts "[llength $read_zones] read-register zones"

# Keep-outs: a band in front of the pins on each edge that holds pins
set front [units $spare_pin_front]
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [lindex [lsort -integer -stride 2 -index 0 [list \
                [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]] 1]
            set along [expr {$edge in {west east} ? $y : $x}]
            if {[dict exists $spans $edge]} {
                lassign [dict get $spans $edge] low high
                dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
            } else {
                dict set spans $edge [list $along $along]
            }
        }
    }
}
dict for {edge span} $spans {
    lassign $span low high
    set low [expr {$low - $front}]
    set high [expr {$high + $front}]
    switch $edge {
        west  { set zone [list [$die xMin] $low [expr {[$core xMin] + $front}] $high] }
        east  { set zone [list [expr {[$core xMax] - $front}] $low [$die xMax] $high] }
        south { set zone [list $low [$die yMin] $high [expr {[$core yMin] + $front}]] }
        north { set zone [list $low [expr {[$core yMax] - $front}] $high [$die yMax]] }
    }
    puts "Pin front on the $edge edge: [box_text $zone]"
    lappend keep_out $zone
}

# Rows by their y, with their x extents (rows are cut at the halos)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# True if rows run under the whole box and no keep-out or earlier spare box meets it
set spare_boxes {}
proc free_box {box} {
    lassign $box xl yl xh yh
    for {set y $yl} {$y < $yh} {incr y $::row_height} {
        if {![dict exists $::rows $y]} { return 0 }
        set covered 0
        foreach segment [dict get $::rows $y] {
            lassign $segment sxl sxh
            if {$sxl <= $xl && $xh <= $sxh} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    foreach other [concat $::keep_out $::spare_boxes] {
        if {[overlaps $box $other]} { return 0 }
    }
    return 1
}

# The cells of a mix, with the tie cells its inputs need, widest first
proc mix_cells {mix} {
    set cells {}
    set pins 0
    foreach {name count} $mix {
        set master [$::db findMaster $name]
        if {$master eq "NULL"} { error "no cell $name in the library" }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr pins $count }
        }
        lappend cells {*}[lrepeat $count $master]
    }
    set ties [expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    lappend cells {*}[lrepeat $ties [$::db findMaster $::spare_tie_cell]]
    list [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $cells] $pins $ties
}

# Width of a box that holds the cells in the given number of rows, packed greedily
proc box_width {cells rows} {
    set total 0
    foreach master $cells { incr total [$master getWidth] }
    set width [expr {int(ceil(double($total) / $rows / $::site_width)) * $::site_width}]
    while {[llength [pack $cells $rows $width]] != [llength $cells]} { incr width $::site_width }
    return $width
}

# Fill rows of the given width from the widest cell down: {master row x} for each cell that fits
proc pack {cells rows width} {
    set used [lrepeat $rows 0]
    set placed {}
    foreach master $cells {
        for {set r 0} {$r < $rows} {incr r} {
            if {[lindex $used $r] + [$master getWidth] <= $width} {
                lappend placed [list $master $r [lindex $used $r]]
                lset used $r [expr {[lindex $used $r] + [$master getWidth]}]
                break
            }
        }
    }
    return $placed
}

# Search outward from a point for a free box of the given width, on the site and row grid
proc find_place {x y width limit} {
    set height [expr {$::spare_rows * $::row_height}]
    set cx [expr {[$::core xMin] + int(round(double($x - $width / 2 - [$::core xMin]) / $::site_width)) * $::site_width}]
    set cy [expr {[$::core yMin] + int(round(double($y - $height / 2 - [$::core yMin]) / $::row_height)) * $::row_height}]
    set best ""
    set best_distance 0
    set steps_x [expr {int($limit / $::site_width)}]
    set steps_y [expr {int($limit / $::row_height)}]
    for {set j -$steps_y} {$j <= $steps_y} {incr j} {
        for {set i -$steps_x} {$i <= $steps_x} {incr i 4} {
            set distance [expr {abs($i * $::site_width) + abs($j * $::row_height)}]
            if {$distance > $limit || ($best ne "" && $distance >= $best_distance)} continue
            set box [list [expr {$cx + $i * $::site_width}] [expr {$cy + $j * $::row_height}] \
                [expr {$cx + $i * $::site_width + $width}] [expr {$cy + $j * $::row_height + $height}]]
            if {[free_box $box]} {
                set best $box
                set best_distance $distance
            }
        }
    }
    return $best
}

# Groups: {name kind box}
set groups {}
lassign [mix_cells $spare_cluster_mix] cluster_cells cluster_pins cluster_ties
lassign [mix_cells $spare_channel_mix] channel_cells channel_pins channel_ties
set cluster_width [box_width $cluster_cells $spare_rows]
set channel_width [box_width $channel_cells $spare_rows]
puts [format "Cluster: %d cells, %d tied pins on %d ties, %.2f x %d rows" \
    [llength $cluster_cells] $cluster_pins $cluster_ties [microns $cluster_width] $spare_rows]
puts [format "Channel group: %d cells, %d tied pins on %d ties, %.2f x %d rows" \
    [llength $channel_cells] $channel_pins $channel_ties [microns $channel_width] $spare_rows]

# Channel groups first: both ends of every macro channel, the space in front of a macro's
# pins up to the next macro of its column or the core edge, in the rows that the
# read-register zones and the pin fronts leave
set channels 0
set channel_spans {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] xl yl xh yh
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_y [expr {$pin_y + [[$iterm getBBox] yMin]}]
        incr pins
    }
    set north [expr {$pin_y / $pins > ($yl + $yh) / 2.0}]
    set low [expr {$north ? $yh : [$core yMin]}]
    set high [expr {$north ? [$core yMax] : $yl}]
    foreach other $macros {
        lassign [box_of [$other getBBox]] oxl oyl oxh oyh
        if {$other eq $inst || $oxh <= $xl || $oxl >= $xh} continue
        if {$north && $oyl >= $yh} { set high [expr {min($high, $oyl)}] }
        if {!$north && $oyh <= $yl} { set low [expr {max($low, $oyh)}] }
    }
    if {$high - $low < [units $channel_min]} continue
    set span [list $xl $low $xh $high]
    if {$span in $channel_spans} continue
    lappend channel_spans $span
    set mid_y [expr {($low + $high) / 2}]
    set name [format "ch%d" $channels]
    foreach {end x} [list w [expr {$xl + $channel_width / 2}] e [expr {$xh - $channel_width / 2}]] {
        set box [find_place $x $mid_y $channel_width [units $spare_search]]
        if {$box eq ""} { error "no free place for the $end end of the channel in front of [$inst getName]" }
        lappend spare_boxes $box
        lappend groups [list $name$end channel $box]
        puts [format "Group %s%s: channel %s, %s" $name $end [box_text $span] [box_text $box]]
    }
    incr channels
}
puts "$channels macro channels"

# Clusters on a regular grid over the core, centred; none inside a macro or its halo
lassign $spare_pitch pitch_x pitch_y
set pitch_x [units $pitch_x]
set pitch_y [units $pitch_y]
set edge_gap [units 30.0]
set nx [expr {int(([$core dx] - 2 * $edge_gap) / $pitch_x) + 1}]
set ny [expr {int(([$core dy] - 2 * $edge_gap) / $pitch_y) + 1}]
set x0 [expr {[$core xMin] + ([$core dx] - ($nx - 1) * $pitch_x) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($ny - 1) * $pitch_y) / 2}]
puts [format "Grid: %d x %d points at a pitch of %.1f x %.1f um" $nx $ny [microns $pitch_x] [microns $pitch_y]]
set clusters 0
for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
        set x [expr {$x0 + $i * $pitch_x}]
        set y [expr {$y0 + $j * $pitch_y}]
        set inside 0
        foreach box $macro_boxes {
            lassign $box xl yl xh yh
            if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { set inside 1 }
        }
        if {$inside} continue
        set box [find_place $x $y $cluster_width [units $spare_search]]
        if {$box eq ""} {
            puts [format "Grid point (%.1f %.1f) has no free place within %.1f um" [microns $x] [microns $y] $spare_search]
            continue
        }
        lappend spare_boxes $box
        set name [format "c%02d" $clusters]
        lappend groups [list $name cluster $box]
        puts [format "Group %s: grid point (%.1f %.1f), %s" $name [microns $x] [microns $y] [box_text $box]]
        incr clusters
    }
}
puts "$clusters clusters"

# Make the cells of each group, tie their inputs and hold them
set tie_master [$db findMaster $spare_tie_cell]
set list_file [open $flow_dir/spares.txt w]
puts $list_file "# Spare list of vicuna_sma release 1.3, written by the spare stage: group kind cell instance x y orientation (um)"
set spare_area 0.0
set spare_count 0
foreach group $groups {
    lassign $group name kind box
    set cells [expr {$kind eq "cluster" ? $cluster_cells : $channel_cells}]
    lassign $box xl yl xh yh
    set counters {}
    set group_insts {}
    set inputs {}
    set ties {}
    foreach entry [pack $cells $spare_rows [expr {$xh - $xl}]] {
        lassign $entry master row offset
        set cell [regsub {^sg13g2_} [$master getName] ""]
        set index [expr {[dict exists $counters $cell] ? [dict get $counters $cell] : 0}]
        dict set counters $cell [expr {$index + 1}]
        set inst_name "spare_${name}_${cell}_$index"
        set inst [odb::dbInst_create $block $master $inst_name]
        set y [expr {$yl + $row * $row_height}]
        set orient ""
        foreach segment [dict get $rows $y] {
            lassign $segment sxl sxh row_orient
            if {$sxl <= $xl && $xh <= $sxh} { set orient $row_orient }
        }
        if {$orient eq ""} { error "no row under $inst_name" }
        $inst setOrient $orient
        $inst setLocation [expr {$xl + $offset}] $y
        $inst setPlacementStatus FIRM
        lappend group_insts $inst
        if {$master eq $tie_master} {
            lappend ties $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spare_count
        puts $list_file [format "%s %s %s %s %.3f %.3f %s" $name $kind [$master getName] $inst_name \
            [microns [expr {$xl + $offset}]] [microns $y] $orient]
    }

    # Tie the inputs, at most spare_tie_fanout on each tie net
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "spare_${name}_tie_$index"]
        $net setSigType SIGNAL
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
    if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} { error "group $name has too few ties" }
    foreach inst $group_insts { $inst setDoNotTouch 1 }
}
close $list_file
set utilization_gain [expr {100.0 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "Spares: %d cells in %d clusters and %d channel groups, %.1f um2, %.3f points of utilization" \
    $spare_count $clusters [expr {[llength $groups] - $clusters}] $spare_area $utilization_gain]
if {$spare_area > $spare_area_cap} {
    error [format "spare area %.1f um2 passes the cap of %.1f um2" $spare_area $spare_area_cap]
}

# Power pins of the spares, then legalize the other cells around them
global_connect
detailed_placement
check_placement

# Worst distance from a logic cell to a spare of each kind (Manhattan, cell centres, um)
set places {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie_cell} continue
    set box [$inst getBBox]
    dict lappend places $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set worst {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {kind points} $places {
        set nearest -1
        foreach point $points {
            set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest < 0 || $d < $nearest} { set nearest $d }
        }
        if {![dict exists $worst $kind] || $nearest > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $nearest [$inst getName]]
        }
    }
}
puts "Worst distance from a logic cell to a spare of each kind (um, Manhattan)"
dict for {kind entry} $worst {
    lassign $entry distance name
    puts [format "  %-18s %8.1f  %s" $kind [microns $distance] $name]
}

write_db $flow_dir/3_global_place.odb
write_def $flow_dir/3_global_place.def
write_verilog $flow_dir/3_global_place.v
