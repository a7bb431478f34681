# Views of the cells and macros

# Read the same views as sign-off: the platform's cells and technology, and
# each macro from the platform where it has one, else from the kit.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view_corner slow_1p08V_125C

proc macro_view {kind file} {
    set own $::platform_dir/$kind/$file
    expr {[file exists $own] ? $own : "$::sram_dir/$kind/$file"}
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib $platform_dir/lib/sg13g2_stdcell_$view_corner.lib
set macro_lefs {}
set macro_libs {}
foreach macro [list $sample_macro $accum_macro] {
    lappend macro_lefs [macro_view lef $macro.lef]
    lappend macro_libs [macro_view lib ${macro}_$view_corner.lib]
}
