source flow/common.tcl
load_stage 3_global_place

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage 4_detail_place
save_stage 4_detail_place
