source flow/common.tcl
load_scenes 6_clock_tree

# a buffer at every port, after the chains took their final order
buffer_ports -buffer_cell $port_buffer_cell
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin_tree
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_scenes 7_timing_repair
save_stage 7_timing_repair
