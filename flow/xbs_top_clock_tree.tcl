source flow/common.tcl
source flow/xbs_top_scan_chains.tcl
load_stage 5_detail_place

# estimates from the extraction rules; by wire values alone the tree's
# routes came out 70 ps later than estimated, and its gated branches 40 ps
# later still
use_extraction_rules $platform/rcx_patterns.rules

# tree; the partitions' clock pins are sinks with the insertion delay of
# their slow view, so the band's registers come out level with the
# partitions' own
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

# rising clock at a pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# the view's rising clock tree path at the clock pin, looked up at a slew
proc view_insertion {text kind slew} {
  set pin [string first {pin("clk")} $text]
  set at [string first "timing_type : $kind;" $text $pin]
  if {$pin < 0 || $at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no $kind at pin clk"
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no index for $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index $i+1] < $slew} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# each partition's clock pin with its view's shortest and longest insertion
# behind it, against the band's register mean. The partitions' registers sit
# near the longest, since the shortest is that of their SRAMs, so the mean
# must lie within the window of the longest.
set file [open $::env(PARTITION_VIEW)]
set text [read $file]
close $file
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set mean [mean_clock_arrival clk]
set lines [list [format "register_mean_ps %.1f" $mean]]
set outside {}
foreach name [lsort -dictionary $partitions] {
  set pin [get_pins $name/clk]
  set arrival [clock_arrival $pin]
  set slew [get_property $pin slew_max]
  set early [expr {$arrival + [view_insertion $text min_clock_tree_path $slew]}]
  set late [expr {$arrival + [view_insertion $text max_clock_tree_path $slew]}]
  set lead [expr {$mean - $late}]
  lappend lines [format "%s pin_ps %.1f slew_ps %.1f registers_ps %.1f to %.1f mean_from_latest_ps %.1f" \
    $name $arrival $slew $early $late $lead]
  if {abs($lead) > $partition_window} {
    lappend outside $name
  }
}
set balance [join $lines \n]
puts $balance
set file [open $reports/6_clock_tree.balance w]
puts $file $balance
close $file
puts [clock_figures clk]
report_clock_skew > $reports/6_clock_tree.clock.rpt
report_clock_latency >> $reports/6_clock_tree.clock.rpt
report_cts -out_file $reports/6_clock_tree.cts.rpt
if {[llength $outside] > 0} {
  error "the band's register mean is over $partition_window ps from the latest registers of $outside"
}

save_stage 6_clock_tree
