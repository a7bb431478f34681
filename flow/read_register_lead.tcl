# Macro clock lead over the read registers

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Read registers and clock pin of one macro, by its label (A0 to A2, S0 to S4)
proc macro_ports {label} {
    if {![regexp {^([AS])(\d)$} $label -> kind index]} { error "macro label $label is not A0 or S0 and so on" }
    set name [expr {$kind eq "A" ? "u_accum_ram\\\[$index\\\].u_ram.u_macro" : "u_sample_ram\\\[$index\\\].u_ram.u_macro"}]
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
    if {$inst eq "NULL"} { error "no macro $label ($name)" }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^A_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend registers [$load getInst] }
        }
    }
    list $inst $registers
}

proc least_lead {inst registers corner} {
    set macro_time [clock_arrival [get_pins "[get_name_of $inst]/A_CLK"] $corner]
    set earliest ""
    foreach register $registers {
        set time [clock_arrival [get_pins "[get_name_of $register]/CLK"] $corner]
        if {$earliest eq "" || $time < $earliest} { set earliest $time }
    }
    expr {$earliest - $macro_time}
}

proc get_name_of {inst} { string map {\\ {}} [$inst getName] }

# Delay the read registers of each macro until it leads them by its target at both corners
# A read register beside its pin sits low in the tree, so the macro leads it by
# less than in release 1.0. The read data has ns of hold behind the access, so
# only the readers' setup pays for the delay.
set added 0
foreach {label targets} $read_register_lead {
    lassign [macro_ports $label] inst registers
    lassign $targets slow_target fast_target
    set slow_target [expr {$slow_target + [lindex $read_register_lead_margin 0]}]
    set fast_target [expr {$fast_target + [lindex $read_register_lead_margin 1]}]
    for {set round 0} {$round <= $read_register_lead_rounds} {incr round} {
        set slow_lead [least_lead $inst $registers slow]
        set fast_lead [least_lead $inst $registers fast]
        puts [format "%s: lead %.3f ns at slow (target %.3f), %.3f ns at fast (target %.3f), %d buffers in front" \
            $label $slow_lead $slow_target $fast_lead $fast_target $round]
        if {$slow_lead >= $slow_target && $fast_lead >= $fast_target} break
        if {$round == $read_register_lead_rounds} {
            error "$label keeps less lead than its target after $round buffers"
        }

        # Put one buffer in front of the read registers of each leaf net
        set by_net {}
        foreach register $registers {
            set clock_pin [$register findITerm CLK]
            dict lappend by_net [[$clock_pin getNet] getName] "[get_name_of $register]/CLK"
        }
        dict for {net pins} $by_net {
            insert_buffer -buffer_cell $read_register_lead_cell -load_pins [get_pins $pins] \
                -buffer_name clkbuf_lead_${label}_$added -net_name clknet_lead_${label}_$added
            incr added
        }
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "Added $added buffers in front of read registers"
