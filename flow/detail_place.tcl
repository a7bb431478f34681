# Detailed placement and placed timing

source flow/common.tcl
read_stage 3_global_place
set block [ord::get_db_block]

# Buffer long and wide nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner and the utilization
estimate_parasitics -placement
set report $flow_dir/4_detail_place.rpt
set channel [open $report w]
puts $channel [format "Worst setup slack %.3f ns" [worst_slack -max]]
puts $channel [format "Total negative slack %.3f ns" [total_negative_slack -max]]
puts $channel [format "Worst hold slack %.3f ns" [worst_slack -min]]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts $channel [format "Utilization %.2f%%" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]

# List the worst paths by start and end
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    lappend ends [list [$end slack] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
puts $channel "Worst paths (slack ns, start, end)"
foreach end [lrange [lsort -real -index 0 $ends] 0 9] {
    lassign $end slack from to
    puts $channel [format "  %8.3f  %s  ->  %s" [expr {$slack * 1e9}] $from $to]
}
close $channel
puts [read [set channel [open $report]]][close $channel]

write_db $flow_dir/4_detail_place.odb
write_def $flow_dir/4_detail_place.def
