source flow/common.tcl
source flow/xbs_top_balance.tcl
load_scenes 10_route_repair

filler_placement $filler_cells
connect_supplies
check_placement -verbose
set markers [mend_routes]
write_route_violations $reports/final.drc.rpt
puts "router violations $markers"
if {$markers > 0} {
  error "$markers router violations after the fillers"
}

check_connections

# the database goes out before extraction, which drops the router's patches
save_stage final

extract_routes $platform/rcx_patterns.rules
report_scenes final
report_balance final
