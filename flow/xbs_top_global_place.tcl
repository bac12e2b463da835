source flow/common.tcl
load_stage 2_pdn

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

report_stage 3_global_place
save_stage 3_global_place
