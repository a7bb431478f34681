# Bad case of the scan check: a used spare flop taken off its chain

source flow/settings.tcl
source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]

# Scan inputs fed from a net, through buffers and inverters
proc scan_inputs {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[scan_inputs [$output getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

# Take the first used spare flop whose output feeds the scan input of one other flop
set flop ""
set channel [open $::env(USED_SPARES)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set inst [$block findInst [lindex [regexp -all -inline {\S+} $line] 0]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} continue
    set next [scan_inputs [[$inst findITerm Q] getNet]]
    if {[llength $next] == 1} {
        set flop $inst
        break
    }
}
close $channel
if {$flop eq ""} { error "no used spare flop on a chain in $::env(USED_SPARES)" }

# Feed the next flop from the spare's own scan input, and cut that input
set link [[$flop findITerm SCD] getNet]
set next [lindex $next 0]
$next disconnect
$next connect $link
[$flop findITerm SCD] disconnect
puts "Took [$flop getName] off its chain: [[$next getInst] getName]/SCD now on [$link getName]"
write_def $::env(BAD_DEF_OUT)
