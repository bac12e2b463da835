source flow/common.tcl
load_stage 3_scan_replace

global_placement -timing_driven -density $place_density

# scan chains by location: the flops are cut into bands of equal count from
# south to north, chain k taking band k, and each band is walked west to east
# in columns, up one column and down the next
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                        [expr {([$box yMin] + [$box yMax]) / 2000.0}] $inst]
  }
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops"
}

proc bterm_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set walk {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set column [expr {int($x / $scan_column_width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend walk [list $column $key $inst]
  }
  set walk [lsort -real -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]

  set previous [bterm_net scan_in\[$chain\]]
  foreach step $walk {
    set inst [lindex $step 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the RTL ties the scan output low; a tie that drove only this port goes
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
  lappend lengths [llength $walk]
}
puts "scan chains [llength $lengths], flops per chain $lengths"

set loose 0
foreach flop $flops {
  if {[[[lindex $flop 2] findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose > 0 || [tcl::mathop::+ {*}$lengths] != $total} {
  error "$loose of $total scan flops are on no chain"
}

estimate_parasitics -placement
repair_design

report_stage 4_global_place
save_stage 4_global_place
