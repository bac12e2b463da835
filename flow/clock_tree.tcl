source flow/common.tcl
load_stage 5_detail_place
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# each SRAM clock pin has a gate of its own; the gates leave the clock while
# the tree is built, since the builder would balance the SRAMs with the
# registers, and are hung on the tree afterwards, ahead of the registers
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        lappend sram_gates $gate
      }
    }
  }
}

# the gates drive 25 fF of SRAM pin each, and the tree no longer sizes them
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
foreach gate $sram_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $clock_net} {
    error "[$gate getName] is not clocked by [$clock_net getName]"
  }
  $pin disconnect
  $gate swapMaster $gate_master
}
puts "SRAM clock gates off the tree: [llength $sram_gates]"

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

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "[$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_max_skew
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains again, by clock branch: each chain keeps its flops and ports
# and takes its leaf groups in the order of the first stitching, so that
# neighbours on a chain mostly share a leaf buffer and need no hold delay.
# Placement repair may have put buffers and inverters into a link, so a link
# is followed through them. The new links go straight from QN to SI, because
# the polarity along a chain of SDFH flops is free anyway.
proc link_ends {net port depth} {
  set found {}
  if {$port in [$net getBTerms]} {
    lappend found $port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[link_ends [$output getNet] $port [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set out [$block findBTerm scan_out\[$chain\]]
  set flops {}
  while {1} {
    set ends [link_ends $net $out 8]
    set inputs {}
    foreach end $ends {
      if {$end ne $out} {
        lappend inputs $end
      }
    }
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] > 1} {
      error "scan chain $chain forks at [$net getName]"
    }
    set flop [[lindex $inputs 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$out ni $ends} {
    error "scan chain $chain does not end on scan_out\[$chain\] after [llength $flops] flops, at [$net getName]"
  }
  return $flops
}

# buffers and inverters that drove only an old link go
proc prune {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "" || $input eq "NULL"} {
      return
    }
    set net $input
  }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set walk {}
  foreach flop [chain_flops $chain] {
    lassign [centre $flop] x y
    set column [expr {int($x / $scan_column_width)}]
    lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set walk [lsort -integer -index 0 [lsort -real -index 1 $walk]]

  set rank 0
  set groups [dict create]
  foreach step $walk {
    set flop [lindex $step 2]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $rank $flop]
    incr rank
  }
  set order {}
  dict for {leaf members} $groups {
    set ranks [lmap member $members {lindex $member 0}]
    lappend order [list [expr {double([tcl::mathop::+ {*}$ranks]) / [llength $ranks]}] $leaf]
  }

  set old {}
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach entry [lsort -real -index 0 $order] {
    foreach member [dict get $groups [lindex $entry 1]] {
      set flop [lindex $member 1]
      set input [$flop findITerm SI]
      lappend old [$input getNet]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set out [$block findBTerm scan_out\[$chain\]]
  lappend old [$out getNet]
  $out disconnect
  $out connect $previous
  foreach net [lsort -unique $old] {
    prune $net
  }
  puts "scan chain $chain: [llength $walk] flops in [dict size $groups] leaf groups"
}

# nets of the ungated tree, walked from the root through buffers and
# inverters; only nets of the root's own polarity can clock a gate
set tree {}
set front [list [list $clock_net 0]]
while {[llength $front] > 0} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {![$load isInputSignal] || ![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      set output [output_pin $inst]
      set driven [[$inst findITerm [get_property $output lib_pin_name]] getNet]
      set parity [expr {[string match BUF* $master] ? $inverted : !$inverted}]
      if {!$parity} {
        lappend tree [list $driven $inst [clock_arrival $output]]
      }
      lappend next [list $driven $parity]
    }
  }
  set front $next
}
puts "ungated tree nets: [llength $tree]"

# each SRAM gate gets a buffer of its own on a nearby tree net, chosen so
# that the SRAM clock comes sram_clock_advance ahead of the registers' mean.
# The buffer stands by the net's driver, so that the registers on that net
# see one small load. A second round corrects the first guess of the
# branch's delay.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

set mean [mean_clock_arrival clk]
set target [expr {$mean - $sram_clock_advance}]
foreach gate $sram_gates {
  lassign [centre $gate] gate_x gate_y
  set clock_pin [$gate findITerm CLK]
  set branch $sram_branch_delay
  set buffer ""
  foreach round {1 2} {
    set best_cost Inf
    foreach entry $tree {
      lassign $entry net driver arrival
      lassign [centre $driver] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $sram_tap_reach} {
        continue
      }
      set cost [expr {abs($arrival + $branch - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $entry
      }
    }
    if {$best_cost == Inf} {
      error "no tree net within $sram_tap_reach um of [$gate getName]"
    }
    lassign $best net driver arrival
    lassign [centre $driver] x y
    if {$buffer eq ""} {
      $clock_pin connect $net
      insert_buffer -buffer_cell $sram_branch_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
      set buffer [driver_of [$clock_pin getNet]]
    } else {
      set input [[$buffer getMaster] findMTerm A]
      set input [$buffer getITerm $input]
      $input disconnect
      $input connect $net
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    }
    estimate_parasitics -placement
    set reached [clock_arrival [output_pin $gate]]
    set branch [expr {$reached - $arrival}]
  }
  puts [format "%s behind %s on %s, SRAM clock at %.1f ps against a register mean of %.1f" \
    [$gate getName] [$buffer getName] [$net getName] $reached $mean]
}
puts [format "register mean after the gates %.1f ps" [mean_clock_arrival clk]]

detailed_placement
check_placement -verbose
connect_supplies

# port budgets now count from the registers' mean arrival
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 6_clock_tree
puts [clock_figures clk]
report_clock_skew > $reports/6_clock_tree.clock.rpt
report_clock_latency >> $reports/6_clock_tree.clock.rpt
save_stage 6_clock_tree
