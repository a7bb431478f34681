# Abstract and timing views of the block

source flow/settings.tcl
source flow/views.tcl
set flow_dir $::env(FLOW_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}

# Read one corner alone
# With both corners loaded, the fast view would take the slow clock-to-output.
if {$view eq "fast"} {
    set cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_cell_corner.lib
    set macro_libs [lmap macro [list $sample_macro $accum_macro] { macro_view lib ${macro}_$fast_macro_corner.lib }]
}
if {$view ne "abstract"} {
    foreach lib [concat $cell_lib $macro_libs] {
        read_liberty $lib
    }
}
read_db $flow_dir/final.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $flow_dir/vicuna_sma.lef
} else {
    read_spef $flow_dir/final_$view.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_timing_model -library_name vicuna_sma_$view $flow_dir/vicuna_sma_$view.lib
}
