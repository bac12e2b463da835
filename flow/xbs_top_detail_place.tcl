source flow/common.tcl
source flow/xbs_top_scan_chains.tcl
load_stage 4_global_place

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
connect_supplies
trace_scan_chains

estimate_parasitics -placement
report_stage 5_detail_place
save_stage 5_detail_place
