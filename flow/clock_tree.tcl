# Clock trees and timing repair

source flow/corners.tcl
read_db $flow_dir/4_detail_place.odb
read_constraints
set block [ord::get_db_block]

# Check the scan enable tree
proc fanout_tree {net} {
    set loads 0
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    set widest [llength $inputs]
    foreach iterm $inputs {
        set inst [$iterm getInst]
        set output ""
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            incr loads
            continue
        }
        lassign [fanout_tree $output] below wide
        incr loads $below
        set widest [expr {max($widest, $wide)}]
    }
    list $loads $widest
}
lassign [fanout_tree [$block findNet scan_en]] loads widest
puts "scan_en reaches $loads pins, at most $widest on one net"
if {$widest > $scan_enable_fanout} {
    error "scan_en drives $widest pins from one net"
}

# Put a buffer between each port and the logic behind it
buffer_ports -inputs -outputs
detailed_placement

# Build the trees from the clock pins
set cts_options {}
hook clock_tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options

# Clock each macro from its gate through a buffer of its own
# The tree balances a macro's clock pin against the registers beside it. Fed
# straight from its gate, the macro samples 0.2 to 0.4 ns earlier at the slow
# corner, which gives hold margin on ADDR and DIN and setup margin on the read
# path from DOUT. ADDR and DIN have about 7 ns of setup to spare.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    foreach pin [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$pin getMTerm] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue

        # Climb the buffers and inverters to the gate
        set chain {}
        while {[set driver [net_driver $net]] ne ""} {
            set cell [$driver getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
            lappend chain $cell
            set net [[$cell findITerm A] getNet]
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $clock_gate_cell} {
            error "[$inst getName]/[[$pin getMTerm] getName] has no clock gate above it"
        }
        set gate [$driver getInst]

        # Put a buffer beside the gate and hang the macro pin on it
        set name [string map {/ _} "[$inst getName]_[[$pin getMTerm] getName]"]
        set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$name]
        set output [odb::dbNet_create $block clknet_macro_$name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $pin disconnect
        $pin connect $output
        puts [format "%s/%s now behind %s, %d stages earlier" [$inst getName] [[$pin getMTerm] getName] \
            [$gate getName] [expr {[llength $chain] - 1}]]

        # Remove the tree cells that drive nothing now
        foreach cell $chain {
            set output ""
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {[input_count $output] > 0} break
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
    }
}
detailed_placement

# Delay the read registers of a macro whose clock lead falls short
if {[llength $read_register_lead]} {
    source flow/read_register_lead.tcl
}

# Time the ports against the tree, then repair at both corners
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Report timing and the trees
estimate_parasitics -placement
report_corners $flow_dir/5_clock_tree.rpt
source scripts/clock_report.tcl
clock_report $flow_dir/5_clock_tree_clocks.rpt

write_db $flow_dir/5_clock_tree.odb
write_def $flow_dir/5_clock_tree.def
