# Macro columns

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Find each macro by its master and the index in its instance name
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            error "macro [$inst getName] has no index in its name"
        }
        dict set found $index $inst
    }
    return [lmap index [lsort -integer [dict keys $found]] { dict get $found $index }]
}

# Stack macros from the south edge of the core, each after its gap
proc place_column {insts x stack} {
    set gaps [dict create south [units $::south_channel] halo [units $::macro_halo] channel [units $::macro_channel]]
    set y $::core_ly
    foreach inst $insts entry $stack {
        if {$inst eq "" || $entry eq ""} { error "column holds [llength $insts] macros, plan has [llength $stack]" }
        lassign $entry orient gap
        set y [snap_up [expr {$y + [dict get $gaps $gap]}] $::row_height $::core_ly]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "  %-40s %s at (%.2f, %.2f)" [$inst getName] $orient [microns [$box xMin]] [microns [$box yMin]]]
        set y [$box yMax]
    }
    if {$y > $::core_uy} {
        error [format "macro column ends %.2f um above the core" [microns [expr {$y - $::core_uy}]]]
    }
}

set sample_rams [find_macros $sample_macro $sample_pattern]
set accum_rams [find_macros $accum_macro $accum_pattern]
set sample_width [[[lindex $sample_rams 0] getMaster] getWidth]
set accum_width [[[lindex $accum_rams 0] getMaster] getWidth]

# Sample column, then the accumulator column east of the centre
puts "Sample column"
set sample_x [snap_up [expr {$core_lx + [units $sample_column_x]}] $site_width $core_lx]
place_column $sample_rams $sample_x $sample_stack
puts "Accumulator column"
set accum_x [snap_up [expr {$sample_x + $sample_width + [units $centre_width]}] $site_width $core_lx]
place_column $accum_rams $accum_x $accum_stack
set east_strip [expr {$core_ux - $accum_x - $accum_width}]
if {$east_strip < [units $east_strip_min]} {
    error [format "east strip is %.2f um wide, under %.2f" [microns $east_strip] $east_strip_min]
}

# Keep cells out of the halos
set halo [units $macro_halo]
foreach inst [concat $sample_rams $accum_rams] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max($core_lx, [$box xMin] - $halo)}] [expr {max($core_ly, [$box yMin] - $halo)}] \
        [expr {min($core_ux, [$box xMax] + $halo)}] [expr {min($core_uy, [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soften placement over the channels that congestion names
# A soft blockage only keeps the global placer out, and DEF allows no density beside it.
foreach entry $channel_blockages {
    lassign $entry column index
    set insts [expr {$column eq "sample" ? $sample_rams : $accum_rams}]
    set below [[lindex $insts $index] getBBox]
    set above [[lindex $insts [expr {$index + 1}]] getBBox]
    create_blockage -soft -region [list [microns [$below xMin]] [microns [expr {[$below yMax] + [units $macro_halo]}]] \
        [microns [$below xMax]] [microns [expr {[$above yMin] - [units $macro_halo]}]]]
}

# Check the macros
set macros [concat $sample_rams $accum_rams]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { error "[$inst getName] is [$inst getOrient]" }
    if {([$box xMin] - $core_lx) % $site_width || ([$box yMin] - $core_ly) % $row_height} {
        error "[$inst getName] is off the row grid"
    }
    if {[$box xMin] < $core_lx || [$box yMin] < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy} {
        error "[$inst getName] lies outside the core"
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] + $halo && [$near xMax] > [$box xMin] - $halo &&
            [$near yMin] < [$box yMax] + $halo && [$near yMax] > [$box yMin] - $halo} {
            error "[$other getName] lies in the halo of [$inst getName]"
        }
    }
}
