source flow/common.tcl
source flow/xbs_top_balance.tcl
source flow/xbs_top_scan_chains.tcl
source flow/xbs_top_nets.tcl
load_scenes 6_clock_tree
use_extraction_rules $platform/rcx_patterns.rules
estimate_parasitics -placement

# the tree's buffers and inverters in the threshold of balance_tree_vt,
# from the clock port down through its clock gates
set swapped 0
set seen {}
set queue {}
foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
  lappend queue [$iterm getInst]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue inst]
  if {[dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master]} {
    continue
  }
  if {[regexp {^((BUF|INV).*_ASAP7_75t_)[A-Z]+$} $master -> stem] && $master ne "$stem$balance_tree_vt"
      && [get_lib_cells -quiet */$stem$balance_tree_vt] ne ""} {
    replace_cell [$inst getName] $stem$balance_tree_vt
    incr swapped
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[is_input $load]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
}
puts "clock tree cells made $balance_tree_vt: $swapped"
estimate_parasitics -placement

# the partitions evened out by their pins' drivers, then the band's
# branches delayed to the middle of the partitions' register means, at the slow and the
# fast corner, before any repair counts on the tree
# The band's buffers and resized roots change the load on the trunk that
# the partitions hang from, so both steps run a second time.
foreach pass {1 2} {
  puts "balance pass $pass"
  balance_partitions $balance_masters $balance_pin_master $balance_tolerance $balance_distances
  balance_band $balance_masters $balance_tolerance
}
report_balance 6_clock_tree_balanced

# a buffer at every port of the band's own logic; a port that has a lone
# buffer keeps it. Ports wired to a partition pin have theirs from the
# floorplan, and their nets stay untouched by every repair, since the
# database keeps the mark.
set straight [straight_nets]
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
      && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend buffered $net
  }
}
foreach net [concat $straight $buffered] {
  $net setDoNotTouch 1
}
buffer_ports -buffer_cell $port_buffer_cell
foreach net $buffered {
  $net setDoNotTouch 0
}
puts "nets of the partitions' port buffers: [llength $straight], ports already buffered: [llength $buffered]"
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin_tree
set aside [straight_inputs]
set_hold_aside $aside
repair_hold_missed $hold_margin_placed $hold_buffer_percent
restore_hold $aside
detailed_placement
check_placement -verbose
connect_supplies
trace_scan_chains

estimate_parasitics -placement
report_scenes 7_timing_repair
report_balance 7_timing_repair
save_stage 7_timing_repair
