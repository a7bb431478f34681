# Common setup of every layout stage

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner
source flow/views.tcl
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $cell_lib $macro_libs] {
    read_liberty $lib
}

# Convert between microns and database units
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }
proc units {value} { expr {int(round($value * [[ord::get_db_block] getDefUnits]))} }

# Round up to a grid that starts at origin
proc snap_up {value pitch origin} {
    expr {$origin + int(ceil(double($value - $origin) / $pitch)) * $pitch}
}

# Read a stage's database with the functional constraints
# OpenSTA only warns of a name that matches nothing, so stop on that warning.
proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    tee -variable ::sdc_log [list read_sdc $::env(SDC_FILE)]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*not found} $::sdc_log]} {
        error "$::env(SDC_FILE) names objects that the design lacks"
    }
    source $::platform_dir/setRC.tcl
}
