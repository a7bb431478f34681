# Common setup of the release 1.1 ECO

source flow/corners.tcl
set start_dir $::env(START_DIR)
set ::clock_tree_built 1

# Tell the cells that the ECO adds
# Every added cell and net is named eco1_*, apart from the new registers and
# their outputs, which keep the names that synthesis gives them.
set eco_registers {u_apb_regs.window$_DFFE_PP0P_ u_sequencer.interval_window$_DFFE_PP0P_ u_sequencer.record_window$_DFFE_PP0P_}

# Fanout limit of the constraints and of the cells' Liberty, on clocks too
set fanout_limit 8

proc added {inst} {
    set name [$inst getName]
    expr {[string match eco1_* $name] || $name in $::eco_registers}
}

proc added_net {net} {
    set name [$net getName]
    expr {[string match eco1_* $name] || "$name\$_DFFE_PP0P_" in $::eco_registers}
}

proc filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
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

# Unroute the nets whose pins changed
proc unroute_changed {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
    return $changed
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

# Name the cells and nets of a repair
proc adopt {inst_names net_names} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $inst_names [$inst getName]] || [filler $inst]} continue
        if {![added $inst]} {
            $inst rename eco1_[$inst getName]
        }
        lappend cells $inst
    }
    foreach net [$block getNets] {
        if {[dict exists $net_names [$net getName]] || [string match eco1_* [$net getName]]} continue
        $net rename eco1_[$net getName]
    }
    return $cells
}

proc names {objects} {
    set names {}
    foreach object $objects {
        dict set names [$object getName] 1
    }
    return $names
}

# Hold release 1.0 but the given nets
proc hold_all_but {allowed} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![added $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {![dict exists $allowed [$net getName]]} { $net setDoNotTouch 1 }
    }
}

proc release_all {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
}

proc list_cells {insts} {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        puts [format "  %-46s %-16s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    }
}

# Place new cells with every other cell held
# Filler is removed in a window around each new cell, so that the legalizer
# finds a site near it, and the rows are filled again after. Only the gaps
# that the new cells take end up with other filler than before.
set room_x 40.0
set room_rows 3
proc place_new {insts} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[$block getCoreArea] yMin]
    set reach [expr {int($::room_x * [$block getDefUnits])}]
    set windows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set y [expr {$origin + round(double($y - $origin) / $row_height) * $row_height}]
        for {set row -$::room_rows} {$row <= $::room_rows} {incr row} {
            dict lappend windows [expr {$y + $row * $row_height}] [list [expr {$x - $reach}] [expr {$x + $reach}]]
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![filler $inst]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $windows $y]} continue
        foreach window [dict get $windows $y] {
            lassign $window low high
            if {$x >= $low && $x <= $high} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    set moving [names $insts]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set fillers [llength [$block getInsts]]
    filler_placement $::fill_cells
    set fillers [expr {[llength [$block getInsts]] - $fillers}]
    global_connect
    check_placement
    puts "ECO: placed [llength $insts] cells, $removed filler cells removed and $fillers put back"
}

# Write the hold slack of every SRAM input at the fast corner
proc sram_hold {file} {
    set channel [open $file w]
    set macros [get_cells -filter "ref_name =~ RM_IHPSG13*"]
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set paths [find_timing_paths -to $pin -path_delay min -scene fast]
        if {![llength $paths]} continue
        puts $channel [format "%s %.4f" [get_full_name $pin] [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
    close $channel
}
