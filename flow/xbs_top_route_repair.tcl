source flow/common.tcl
source flow/xbs_top_balance.tcl
source flow/xbs_top_scan_chains.tcl
source flow/xbs_top_nets.tcl
load_scenes 9_detail_route

# hold on the extracted routes, as an ECO on the routed database: the
# partitions' outputs into the band lost up to 20 ps of hold at the fast
# corner between global route and the routed wires. The partitions' input
# pins on the nets wired straight from a port are set aside, since repair
# cannot buffer those nets and would stop at them. The outputs that the
# band drives are held with limited reconvergence credit, so that they
# also meet hold against a partition's register as reference.
extract_routes $platform/rcx_patterns.rules
report_scenes 10_route_repair_before
set aside [straight_inputs]
set_hold_aside $aside
set credited [limit_port_credit $port_crpr_credit]
repair_routed_hold $hold_margin_routed $platform/rcx_patterns.rules
restore_port_credit $credited
restore_hold $aside

set markers [mend_routes]
write_route_violations $reports/10_route_repair.drc.rpt
puts "router violations $markers"
set antennas [check_antennas -report_file $reports/10_route_repair.antenna.rpt]
puts "antenna violations $antennas"
check_placement -verbose
connect_supplies
trace_scan_chains
save_stage 10_route_repair

extract_routes $platform/rcx_patterns.rules
report_scenes 10_route_repair
report_balance 10_route_repair
if {$markers > 0 || $antennas > 0} {
  error "$markers router violations and $antennas antenna violations left"
}
