# Timing of the routed layout on extracted wires

source flow/corners.tcl
read_stage 7_detail_route

extract_corners $flow_dir/7_detail_route
report_corners $flow_dir/7_detail_route.rpt
