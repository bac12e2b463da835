source flow/common.tcl
source flow/xbs_top_scan_chains.tcl
source flow/xbs_top_balance.tcl
load_stage 5_detail_place

# estimates from the extraction rules; by wire values alone the tree's
# routes came out 70 ps later than estimated, and its gated branches 40 ps
# later still
use_extraction_rules $platform/rcx_patterns.rules

# tree; the partitions' clock pins are sinks with the insertion delay of
# their slow view, which is that of their latest registers, so the band's
# registers come out up to 25 ps ahead of the partitions' mean. The next
# stage balances the two at both corners.
build_clock_tree $clock_max_skew
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
connect_supplies
trace_scan_chains

# port budgets now count from the registers' mean arrival
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 6_clock_tree

# the band's registers against the partitions' at the slow corner
report_balance 6_clock_tree
puts [clock_figures clk]
report_clock_skew > $reports/6_clock_tree.clock.rpt
report_clock_latency >> $reports/6_clock_tree.clock.rpt
report_cts -out_file $reports/6_clock_tree.cts.rpt
save_stage 6_clock_tree
