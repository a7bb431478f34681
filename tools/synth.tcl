# Synthesis of vicuna_sma

set top vicuna_sma
set out_dir $::env(SYNTH_DIR)
source flow/settings.tcl
source flow/views.tcl

set_thread_count $::env(THREADS)

# Read the slow corner, cells first and macros last
foreach lib [concat $cell_lib $macro_libs] {
    read_liberty $lib
}
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}

# Restrict the cells
# Only plain reset flops are allowed, because the layout swaps each for its scan twin.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $top {*}$sources
link_design $top

# Keep the instantiated clock gates, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and write
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
