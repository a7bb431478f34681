# Read registers at the macro pins

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [units $macro_halo]
set gap [units 0.48]

# The widest flop that sizing may swap in
set slot_width 0
foreach name {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2} {
    set slot_width [expr {max($slot_width, [[[ord::get_db] findMaster $name] getWidth])}]
}

# Rows by index, with the intervals taken so far
proc row_orient {index} { expr {$index % 2 ? "MX" : "R0"} }
array unset taken
proc free_at {row x width} {
    global taken
    if {![info exists taken($row)]} { return 1 }
    foreach interval $taken($row) {
        lassign $interval lx ux
        if {$x < $ux && $x + $width > $lx} { return 0 }
    }
    return 1
}

set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT\[[0-9]+\]$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { lappend loads $other }
        }
        if {[llength $loads] == 0} continue
        if {[llength $loads] != 1 || ![string match sg13g2_sdfrbp* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not drive one read register alone"
        }
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin] [lindex $loads 0] $net]
    }
    if {![llength $pins]} continue

    # Pins on the south edge face the rows below, pins on the north edge the rows above
    set pin_y [lindex $pins 0 1]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
        set first [expr {int(floor(double([$box yMin] - $halo - $core_ly) / $row_height)) - 1}]
        set step -1
    } else {
        set first [expr {int(ceil(double([$box yMax] + $halo - $core_ly) / $row_height))}]
        set step 1
    }

    # Hold each register in the nearest free row in front of its pin, as near to the pin's x as the row allows
    # The slots fit the widest scan flop, so that sizing cannot make an overlap, and the
    # DOUT net is marked so that no repair puts a buffer on it.
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin pin_x pin_y load net
        set flop [$load getInst]
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {$core_lx + int(round(double($x - $core_lx) / $site_width)) * $site_width}]
        set placed 0
        # Nearest row first; shift sideways by a site at a time when every row is taken
        for {set shift 0} {$shift < 200 && !$placed} {incr shift} {
            foreach direction {1 -1} {
                set try [expr {$x + $direction * $shift * $site_width}]
                for {set k 0} {$k < $read_register_rows} {incr k} {
                    set row [expr {$first + $step * $k}]
                    if {[free_at $row $try [expr {$slot_width + $gap}]]} {
                        lappend taken($row) [list $try [expr {$try + $slot_width + $gap}]]
                        set y [expr {$core_ly + $row * $row_height}]
                        if {$y < $core_ly || $y + $row_height > $core_uy || $try < $core_lx || $try + $slot_width > $core_ux} {
                            error "no row in the core for [$flop getName]"
                        }
                        $flop setOrient [row_orient $row]
                        $flop setLocation $try $y
                        $flop setPlacementStatus FIRM
                        $net setDoNotTouch 1
                        set placed 1
                        incr moved
                        break
                    }
                }
                if {$placed || $shift == 0} break
            }
        }
        if {!$placed} { error "no place near [$inst getName] for [$flop getName]" }
    }
    puts [format "%s: %d read registers in the rows %s the pins" [$inst getName] [llength $pins] \
        [expr {$step < 0 ? "below" : "above"}]]
}
puts "Placed $moved read registers at their pins"
