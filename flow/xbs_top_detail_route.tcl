source flow/common.tcl
source flow/xbs_top_balance.tcl
load_scenes 8_global_route

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/9_detail_route.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set markers [mend_routes]
write_route_violations $reports/9_detail_route.drc.rpt
puts "router violations $markers"
set antennas [check_antennas -report_file $reports/9_detail_route.antenna.rpt]
puts "antenna violations $antennas"
connect_supplies

# the database goes out before extraction, which drops the router's patches
save_stage 9_detail_route

extract_routes $platform/rcx_patterns.rules
report_scenes 9_detail_route
report_balance 9_detail_route
if {$markers > 0 || $antennas > 0} {
  error "$markers router violations and $antennas antenna violations left"
}
