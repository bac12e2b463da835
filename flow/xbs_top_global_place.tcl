source flow/common.tcl
source flow/xbs_top_scan_chains.tcl
load_stage 3_scan_replace

global_placement -timing_driven -density $place_density

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# chain entries: the last partition's scan output, or for a chain that the
# RTL leads through a reset synchronizer, its second stage, so that no chain
# ends on a first stage
set last_partition [$block findInst u_pg[expr {$partition_count - 1}]]
set synchronizers [scan_synchronizers]
set entries {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[dict exists $synchronizers $chain]} {
    set second [lindex [dict get $synchronizers $chain] 2]
    dict set entries $chain [list [output_net $second QN] [center [$second getBBox]]]
    puts "chain $chain enters the band after [$second getName]"
  } else {
    set partition_out [$last_partition findITerm "scan_out\[$chain\]"]
    dict set entries $chain [list [output_net $last_partition "scan_out\[$chain\]"] [center [$partition_out getBBox]]]
  }
}

# the band is cut into strips of flops by height, chain 0 in the north, so
# that every chain holds the same number of the top's flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[center [$inst getBBox]] $inst]
  }
}
set flops [lsort -real -decreasing -index 1 $flops]
set total [expr {[llength $flops] + 2 * [dict size $synchronizers]}]
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops"
}

# the flops of a strip in columns along x, visited east to west or west to
# east, each column walked north and south in turn
proc column_walk {flops westward} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 0] / $::scan_column_width))}] $flop
  }
  set order [lsort -integer [dict keys $columns]]
  if {$westward} {
    set order [lreverse $order]
  }
  set walk {}
  set northward 1
  foreach column $order {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$northward} {
      set members [lreverse $members]
    }
    lappend walk {*}$members
    set northward [expr {!$northward}]
  }
  return $walk
}

# each chain walks west from its entry to scan_out on the west edge, after
# taking the flops east of the entry out along the half of the strip nearer
# the entry and back along the other half
set lengths {}
set first_flop 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set count [expr {$share - 2 * [dict exists $synchronizers $chain]}]
  set strip [lrange $flops $first_flop [expr {$first_flop + $count - 1}]]
  incr first_flop $count

  lassign [dict get $entries $chain] previous entry
  lassign $entry entry_x entry_y
  set east {}
  set west {}
  foreach flop $strip {
    if {[lindex $flop 0] >= $entry_x} {
      lappend east $flop
    } else {
      lappend west $flop
    }
  }
  set middle [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2.0}]
  set near {}
  set far {}
  foreach flop $east {
    if {([lindex $flop 1] >= $middle) == ($entry_y >= $middle)} {
      lappend near $flop
    } else {
      lappend far $flop
    }
  }
  set walk [concat [column_walk $near 0] [column_walk $far 1] [column_walk $west 1]]

  foreach flop $walk {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the RTL ties the scan output low, and a tie that drove only this port goes
  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    set iterms [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
  }
  $out connect $previous
  lappend lengths [expr {[llength $walk] + $share - $count}]
}
puts "scan chains [llength $lengths], top flops per chain $lengths"

set loose 0
foreach flop $flops {
  if {[[[lindex $flop 2] findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0 || [tcl::mathop::+ {*}$lengths] != $total} {
  error "$loose of [llength $flops] scan flops are on no chain"
}

estimate_parasitics -placement
repair_design

trace_scan_chains

report_stage 4_global_place
save_stage 4_global_place
