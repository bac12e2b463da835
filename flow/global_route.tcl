source flow/common.tcl
load_scenes 7_timing_repair

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/8_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 8_global_route_before_repair

# repair on the routes' parasitics, rerouting only what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_global_route.congestion.rpt
check_placement -verbose
connect_supplies

# antennas; the kit has no diode cell, so repair uses bridges alone, and
# its LEF has no antenna rules, so neither finds anything today
repair_antennas -jumper_only
set antennas [check_antennas -report_file $reports/8_global_route.antenna.rpt]
puts "antenna violations $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations left"
}

estimate_parasitics -global_routing
report_scenes 8_global_route
save_stage 8_global_route
