# Metal-only change of release 1.4 on release 1.3

source flow/eco2_common.tcl
read_db $start_dir/final.odb
read_constraints
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final_$corner.spef
}
set record [open $flow_dir/eco2_plan.rpt w]
proc say {text} {
    puts $::record $text
    puts $text
}

# Read the spare list of release 1.3
set free {}
set channel [open $::env(SPARE_LIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line group kind master name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "spare $name is not in the layout as $master" }
    if {$master ne $spare_tie_cell} { dict set free $name $group }
}
close $channel
say "Spares free at the start: [dict size $free]"
set used {}

# Take the free spare of one of the masters that stands nearest a place
proc take {masters place role} {
    set best ""
    foreach name [dict keys $::free] {
        set inst [$::block findInst $name]
        if {[[$inst getMaster] getName] ni $masters} continue
        set gap [distance [place_of $inst] $place]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "no free spare of [join $masters { or }] is left for $role" }
    dict unset ::free [$best getName]
    lappend ::used [list [$best getName] [[$best getMaster] getName] $role $best_gap]
    return $best
}

proc centre {args} {
    set x 0.0
    set y 0.0
    foreach place $args {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

# Connect a pin of a spare, which is dont_touch
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
}

# Give a spare's output a new net, its only output unless a pin is named
proc drive {inst name {pin ""}} {
    if {$pin eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set pin [[$iterm getMTerm] getName] }
        }
    }
    set net [odb::dbNet_create $::block $name]
    wire $inst $pin $net
    return $net
}

# Find the taps that simulation named, keeping the one of lowest fanout
proc tap {name polarity} {
    set best ""
    set channel [open $::env(TAPS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line tap sense net_name
        if {$tap ne $name || $sense ne $polarity} continue
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { error "tap $name names $net_name, which the layout lacks" }
        if {$best eq "" || [loads $net] < [loads $best]} { set best $net }
    }
    close $channel
    if {$best eq ""} { error "no $polarity net carries $name" }
    return $best
}

# Note the start for the record
set start_pins [net_pins]
set start_wires [wire_signatures]

# Find the registers and nets that the change taps
set word_valid [register u_capture.word_valid]
set word_valid_net [[$word_valid findITerm Q] getNet]
set interval_average [register {u_sequencer.interval_average[0]}]
set record_average [register {u_sequencer.record_average[0]}]
set header_valid_net [[[register u_sequencer.header_valid] findITerm Q] getNet]
set header_flop [register {u_formatter.r_data_q[18]}]
set read_flop [register {u_apb_regs.apb_prdata[0]}]
set interval_load [tap interval_load true]
set record_hold [tap record_load complement]
set id_read [tap id_read true]
set header_data [[$header_flop findITerm D] getNet]
set read_data [[$read_flop findITerm D] getNet]

say "Tapped nets"
foreach {what net} [list "word_valid" $word_valid_net "interval load (CONFIG copy)" $interval_load \
        "record hold (not record load)" $record_hold "header_valid" $header_valid_net "ID read" $id_read \
        "header bit 18 data" $header_data "read data bit 0" $read_data] {
    say [format "  %-30s %-40s fanout %d" $what [$net getName] [loads $net]]
}

# Time release 1.3 where the change lands, for the record
say "Release 1.3 at the places that the change taps (slack ns: setup at slow, hold at fast)"
set watched {}
foreach k {0 1 2 3 4} {
    foreach bit [list [expr {16 * $k + 15}] [expr {16 * $k + 14}]] {
        set flop [register "u_capture.word\[$bit\]"]
        lappend watched "from [plain [$flop getName]]/Q" [plain [$flop getName]]/Q from
    }
}
lappend watched "to [plain [$header_flop getName]]/D" [plain [$header_flop getName]]/D to
lappend watched "to [plain [$read_flop getName]]/D" [plain [$read_flop getName]]/D to
lappend watched "from [plain [$word_valid getName]]/Q" [plain [$word_valid getName]]/Q from
set start_slacks {}
foreach {label pin way} $watched {
    set setup [slack_$way $pin max slow]
    set hold [slack_$way $pin min fast]
    dict set start_slacks $label [list $setup $hold]
    say [format "  %-60s %8s %8s" $label [format %.3f $setup] [format %.3f $hold]]
}
set channel [open $flow_dir/eco2_start_slacks.txt w]
puts $channel $start_slacks
close $channel

# Note every cell of release 1.3, filler and ties included
set channel [open $flow_dir/eco2_start_cells.txt w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel

# Note the clock arrivals on the leaves that will gain sinks
set start_spread {}
foreach {clock register} {clk u_sequencer.interval_average[0] clk u_sequencer.record_average[0]} {
    set net [[[register $register] findITerm CLK] getNet]
    foreach corner {slow fast} {
        dict set start_spread [$net getName] $corner [clock_spread $clock [list $net] $corner]
    }
}
set channel [open $flow_dir/eco2_start_spread.txt w]
puts $channel $start_spread
close $channel

# Use the free inverted outputs of the word register
set components {}
foreach k {0 1 2 3 4} {
    set pair {}
    foreach bit [list [expr {16 * $k + 15}] [expr {16 * $k + 14}]] {
        set flop [register "u_capture.word\[$bit\]"]
        set inverted [$flop findITerm Q_N]
        if {[$inverted getNet] eq "NULL"} {
            set net [odb::dbNet_create $block eco2_word_n_$bit]
            $inverted connect $net
            say "  word\[$bit\]: free Q_N taken"
        } else {
            set net [$inverted getNet]
            say "  word\[$bit\]: Q_N already drives [$net getName], shared"
        }
        lappend pair $flop $net
    }
    lappend components $pair
}

# Detect a large component: XNOR for components 0 to 2, XOR for 3 and 4
set detect {}
foreach k {0 1 2 3 4} pair $components {
    lassign $pair high high_net low low_net
    set master [expr {$k < 3 ? "sg13g2_xnor2_1" : "sg13g2_xor2_1"}]
    set gate [take $master [centre [place_of $high] [place_of $low]] "component $k bits 15 and 14"]
    wire $gate A $high_net
    wire $gate B $low_net
    lappend detect $gate [drive $gate eco2_component_$k]
}
lassign $detect same0 same0_net same1 same1_net same2 same2_net differ3 differ3_net differ4 differ4_net

# Combine with word_valid: large = !(same0 & same1 & same2) | differ3 | differ4
set any012 [take sg13g2_nand3_1 [centre [place_of $same0] [place_of $same1] [place_of $same2]] "components 0 to 2 large"]
wire $any012 A $same0_net
wire $any012 B $same1_net
wire $any012 C $same2_net
set any012_net [drive $any012 eco2_large_012]

set valid012 [take sg13g2_nand2_1 [centre [place_of $word_valid] [place_of $any012]] "not (word_valid and components 0 to 2 large)"]
wire $valid012 A $word_valid_net
wire $valid012 B $any012_net
set valid012_net [drive $valid012 eco2_valid_large_012_n]

set valid34 [take sg13g2_o21ai_1 [centre [place_of $word_valid] [place_of $differ3] [place_of $differ4]] "not (word_valid and components 3 or 4 large)"]
wire $valid34 A1 $differ3_net
wire $valid34 A2 $differ4_net
wire $valid34 B1 $word_valid_net
set valid34_net [drive $valid34 eco2_valid_large_34_n]

set large [take sg13g2_nand2_1 [centre [place_of $valid012] [place_of $valid34]] "word_large, the detect's output"]
wire $large A $valid012_net
wire $large B $valid34_net
set large_net [drive $large eco2_word_large]

# Take the two flops beside the registers whose clocks they share
set interval_large [take sg13g2_sdfrbp_1 [place_of $interval_average] "interval_large"]
set record_large [take sg13g2_sdfrbp_1 [place_of $record_average] "record_large"]
set interval_large_net [drive $interval_large eco2_interval_large Q]
set record_large_net [drive $record_large eco2_record_large Q]

# Hold the flag, set by a large word and cleared where CONFIG is copied
set hold [take sg13g2_nor2_1 [place_of $interval_large] "not (word_large or interval_large)"]
set flag [take sg13g2_nor2_1 [place_of $interval_large] "interval_large's next state"]

# Repeat word_large across the sample and accumulator columns
# Each hop goes to the free buffer within reach that leaves least distance to the flag.
set reach 800.0
set start [take sg13g2_buf_2 [place_of $large] "word_large repeater 0, the detect's driver"]
wire $start A $large_net
set net [drive $start eco2_word_large_0]
set here [place_of $start]
set target [place_of $hold]
set hop 0
say "Repeaters of word_large (reach $reach um)"
say [format "  %-28s %-14s at (%6.1f, %6.1f)" [$start getName] [[$start getMaster] getName] {*}$here]
while {[distance $here $target] > $reach} {
    set best ""
    foreach name [dict keys $free] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
        set place [place_of $inst]
        if {[distance $here $place] > $reach || [distance $place $target] >= [distance $here $target]} continue
        if {$best eq "" || [distance $place $target] < $best_left} {
            set best $inst
            set best_left [distance $place $target]
        }
    }
    if {$best eq ""} { error "no free buffer within $reach um of [format {(%.0f, %.0f)} {*}$here]" }
    dict unset free [$best getName]
    set segment [distance $here [place_of $best]]
    lappend used [list [$best getName] [[$best getMaster] getName] "word_large repeater [incr hop]" $segment]
    say [format "  %-28s %-14s at (%6.1f, %6.1f), %5.0f um from the last driver, %5.0f um left" [$best getName] \
        [[$best getMaster] getName] {*}[place_of $best] $segment $best_left]
    wire $best A $net
    set net [drive $best eco2_word_large_$hop]
    set here [place_of $best]
}
say [format "  %d repeaters, last segment %.0f um" $hop [distance $here $target]]
set large_east $net

wire $hold A $large_east
wire $hold B $interval_large_net
set hold_net [drive $hold eco2_interval_large_hold_n]
wire $flag A $interval_load
wire $flag B $hold_net
wire $interval_large D [drive $flag eco2_interval_large_next]

# Copy the flag for the record where AVERAGE is copied
set copy [take sg13g2_mux2_1 [place_of $record_large] "record_large's next state"]
wire $copy A0 $interval_large_net
wire $copy A1 $record_large_net
wire $copy S $record_hold
wire $record_large D [drive $copy eco2_record_large_next]

# Put record_large into the header's bit 18
set header [take sg13g2_mux2_1 [place_of $header_flop] "header bit 18"]
wire $header A0 $header_data
wire $header A1 $record_large_net
wire $header S $header_valid_net
wire $header_flop D [drive $header eco2_header_18]

# Set read data bit 0 in the ID read
set id [take sg13g2_mux2_1 [place_of $read_flop] "ID bit 0"]
wire $id A0 $read_data
wire $id A1 $id_read
wire $id S $id_read
wire $read_flop D [drive $id eco2_read_data_0]

# Clock interval_large from interval_average's net, on word_valid's ungated branch
set clocks {}
set interval_clock [[$interval_average findITerm CLK] getNet]
set branch [clock_root [[$word_valid findITerm CLK] getNet]]
if {[clock_root $interval_clock] ne $branch} {
    error "[$interval_clock getName] is not on word_valid's branch $branch"
}
if {[loads $interval_clock] >= $fanout_limit} { error "[$interval_clock getName] has no room for interval_large" }
foreach iterm [$interval_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { error "[$interval_clock getName] clocks a macro" }
}
wire $interval_large CLK $interval_clock
dict set clocks interval_large [list $interval_clock $branch]

# Clock record_large from record_average's net, behind the record schedule's gate
# Every leaf of the gate is full, so a spare buffer on the leaf's parent takes
# record_average[0] and record_large together.
set record_clock [[$record_average findITerm CLK] getNet]
set record_branch [clock_root $record_clock]
if {[loads $record_clock] >= $fanout_limit} {
    set leaf [[driver $record_clock] getInst]
    set parent [[$leaf findITerm A] getNet]
    set split [take sg13g2_buf_2 [centre [place_of $record_average] [place_of $record_large]] "clock leaf of record_average\[0\] and record_large"]
    wire $split A $parent
    set record_clock [drive $split eco2_record_clock]
    wire $record_average CLK $record_clock
    say "  [plain [$record_average getName]] moved from [[[$leaf findITerm X] getNet] getName] to [$record_clock getName]"
}
wire $record_large CLK $record_clock
if {[clock_root $record_clock] ne $record_branch} { error "record_large's clock left the record schedule's branch" }
dict set clocks record_large [list $record_clock $record_branch]

# Take reset and scan enable from the registers beside them
foreach {flop twin} [list $interval_large $interval_average $record_large $record_average] {
    foreach pin {RESET_B SCE} {
        set net [[$twin findITerm $pin] getNet]
        if {[loads $net] >= $fanout_limit} { error "[$net getName], the $pin net of [$twin getName], has no room" }
        wire $flop $pin $net
    }
}

# Stitch each flop into a chain between two flops of its own clock branch
# The link from the first flop's scan output to the next flop's scan input is cut,
# and the new flop is put in between.
proc branch_flops {root} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_cell || [string match spare_* [$inst getName]]} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] eq $root} { dict set flops [$inst getName] $inst }
    }
    return $flops
}

set links {}
foreach {name flop} [list interval_large $interval_large record_large $record_large] {
    set root [lindex [dict get $clocks $name] 1]
    set flops [branch_flops $root]
    set best ""
    dict for {next_name next} $flops {
        set link [[$next findITerm SCD] getNet]
        set source [driver $link]
        if {$source eq "" || [[$source getInst] getName] ni [dict keys $flops]} continue
        set gap [distance [place_of $next] [place_of $flop]]
        if {$best eq "" || $gap < $best_gap} {
            set best $next
            set best_gap $gap
            set best_source [$source getInst]
        }
    }
    if {$best eq ""} { error "no link between two flops of $root for $name" }
    set link [[$best findITerm SCD] getNet]
    wire $flop SCD $link
    wire $best SCD [[$flop findITerm Q] getNet]
    dict set links $name [list [$best_source getName] [$best getName]]
}

# Record the clocks, links and spares
say "Clock nets of the new flops"
dict for {name value} $clocks {
    lassign $value net root
    say [format "  %-16s %-32s %d sinks, branch rooted at %s" $name [$net getName] [loads $net] $root]
}
say "Scan links"
dict for {name pair} $links {
    say [format "  %-16s between %s and %s" $name [plain [lindex $pair 0]] [plain [lindex $pair 1]]]
}
say "Resets and scan enables"
foreach {name flop} [list interval_large $interval_large record_large $record_large] {
    say [format "  %-16s RESET_B %s, SCE %s" $name [[[$flop findITerm RESET_B] getNet] getName] [[[$flop findITerm SCE] getNet] getName]]
}
say "Spares used (distance from the place that each serves, um)"
set channel [open $flow_dir/spares_used.txt w]
puts $channel "# Spares of release 1.3 that release 1.4 uses, written by the change stage: instance cell role"
foreach entry $used {
    lassign $entry name master role gap
    say [format "  %-28s %-16s %6.0f um  %s" $name $master $gap $role]
    puts $channel "$name $master $role"
}
close $channel
set channel [open $::env(SPARE_LIST)]
set left [open $flow_dir/spares_left.txt w]
puts $left "# Spares of release 1.3 that release 1.4 leaves free, written by the change stage: group kind cell instance x y orientation (um)"
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[dict exists $free [lindex $line 3]]} { puts $left $line }
}
close $channel
close $left
set kinds {}
foreach name [dict keys $free] {
    dict incr kinds [[[$block findInst $name] getMaster] getName]
}
say "Spares left of each kind"
foreach kind [lsort [dict keys $kinds]] {
    say [format "  %-18s %4d" $kind [dict get $kinds $kind]]
}

close $record

# Unroute the nets whose pins changed
set changed {}
dict for {name pins} [net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
}
puts "ECO: [llength $changed] nets with new pins to route"

# Route them on the layers of release 1.3
set_routing_layers -signal $signal_layers -clock $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $router_iterations -output_drc $flow_dir/eco2_route_drc.rpt -verbose 1
puts "Router violations: [detailed_route_num_drvs]"

# List the nets whose wires changed
set channel [open $flow_dir/eco2_rerouted.txt w]
set rerouted 0
dict for {name signature} [wire_signatures] {
    if {[dict exists $start_wires $name] && [dict get $start_wires $name] eq $signature} continue
    puts $channel [expr {[dict exists $start_pins $name] ? "1.3 $name" : "new $name"}]
    incr rerouted
}
foreach name [dict keys $start_wires] {
    if {[$block findNet $name] eq "NULL"} { puts $channel "gone $name" }
}
close $channel
puts "ECO: $rerouted nets routed anew"
set antennas [check_antennas -report_file $flow_dir/eco2_antennas.rpt]
puts "Antenna violations: $antennas"
write_db $flow_dir/eco2_route.odb
