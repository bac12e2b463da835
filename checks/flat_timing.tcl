# flat timing of the top with every partition copy linked from its own netlist
# environment: LIB_FILES, PARTITION_NETLIST, TOP_NETLIST, TOP_SPEF, PARTITION_SPEF,
# SDC_FILE, MODE, CORNER, CHECK (setup or hold), CLOCKS (ideal or propagated), REPORT

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {PARTITION_NETLIST TOP_NETLIST TOP_SPEF PARTITION_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    fail "missing input $::env($name)"
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier xbs_top

set partitions [get_cells -filter "ref_name == xbs_port_group" *]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] partition copies linked, 8 expected"
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
puts "linked $leaf_cells leaf cells in xbs_top and [llength $partitions] partition copies"

# parasitics of each level, the partition's once for each copy
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# with the trees built, the port budgets count from the registers' mean
# arrival, as in the flow and in sign-off; without this they count from an
# ideal clock edge and every port path fails by the tree's latency
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# the partition constraints derate its memories, which have a typical view only
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# drivers without parasitics pass only where nothing loads them (unread ports, spare adder carries)
set annotation_file [file rootname $::env(REPORT)].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set unannotated 0
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]] > 0} {
    incr unannotated
    puts "  no parasitics on $name"
  }
}
close $stream
if {$unannotated > 0} {
  fail "$unannotated loaded drivers without parasitics"
}

# the band's register clock mean against each partition copy's, from the
# arrivals at every register of the flat design
set offset_failed 0
if {$::env(CLOCKS) eq "propagated"} {
  set groups {}
  dict for {scene pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set group [expr {[regexp {^(u_pg\d+)/} $name -> copy] ? $copy : "band"}]
      dict lappend groups $group $time
    }
    break
  }
  if {![dict exists $groups band] || [dict size $groups] != 9} {
    fail "register clock arrivals found for [lsort [dict keys $groups]], the band and 8 partition copies expected"
  }
  set band [expr {[tcl::mathop::+ {*}[dict get $groups band]] / double([llength [dict get $groups band]])}]
  set worst 0.0
  set sum 0.0
  foreach copy [lsort -dictionary [dict keys $groups]] {
    if {$copy eq "band"} {
      continue
    }
    set times [dict get $groups $copy]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set sum [expr {$sum + $mean}]
    set offset [expr {$band - $mean}]
    puts [format "clock %s %s: %d registers, mean %.1f ps, band minus copy %.1f ps" $::env(MODE) $copy [llength $times] $mean $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  set result [format "clock offset %s %s: band mean %.1f ps over %d registers, partitions' mean %.1f ps, band minus partitions %.1f ps, worst copy %.1f ps (window %s ps)" \
    $::env(MODE) $::env(CORNER) $band [llength [dict get $groups band]] [expr {$sum / 8.0}] [expr {$band - $sum / 8.0}] $worst $::env(CLOCK_WINDOW_PS)]
  if {abs($worst) > $::env(CLOCK_WINDOW_PS)} {
    puts "FAIL $result"
    set offset_failed 1
  } else {
    puts "PASS $result"
  }
}

set side [dict get {setup max hold min} $::env(CHECK)]
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]

report_checks -path_delay $side -group_path_count 10 -format end > $::env(REPORT)
report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $::env(REPORT)

set result [format "%s %s %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints (%s clocks)" \
  $::env(CHECK) $::env(MODE) $::env(CORNER) $worst $total $failing $::env(CLOCKS)]
if {$worst < 0} {
  fail $result
}
if {$offset_failed} {
  fail "$result, but the clock offset is over its window"
}
puts "PASS $result"
