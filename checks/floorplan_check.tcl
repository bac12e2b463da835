# holds a placed level to the floorplan and scan targets of the plan
# environment: LEVEL, VARIANT, DEF_FILE, LEF_FILES, SETTINGS

set level $::env(LEVEL)
set variant $::env(VARIANT)
source $::env(SETTINGS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# targets of the specification and the plan
set targets {
  xbs_port_group {utilization {base 60.0 narrow 66.0} top_layer M6 orientations {R0 MY} chains 8}
  xbs_top {utilization {base 0 narrow 0} top_layer M7 orientations {R0} chains 8}
}
set target [dict get $targets $level]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "die $die_width x $die_height um"

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  # the top's partitions lie outside its rows
  if {$level eq "xbs_top" && [$master isBlock]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set limit [dict get $target utilization $variant]

# a miss listed in signoff/pending is reported open, and a listed row with
# nothing under it fails, so that the list stays true
set pending_key partition-utilization
set listed 0
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[lindex $line 0] eq $pending_key} {
    set listed 1
  }
}
close $pending
set judged [expr {$level eq "xbs_port_group" && $variant eq "base"}]

if {$level eq "xbs_top"} {
  puts [format "band utilization %.1f%%, no target" $utilization]
} elseif {$utilization > $limit && $judged && $listed} {
  puts [format "OPEN utilization %.1f%% above %.1f%%, listed in signoff/pending as %s" $utilization $limit $pending_key]
} elseif {$utilization > $limit} {
  fail [format "utilization %.1f%% above %.1f%%" $utilization $limit]
} elseif {$judged && $listed} {
  fail [format "utilization %.1f%% within %.1f%%, but signoff/pending still lists %s" $utilization $limit $pending_key]
} else {
  pass [format "utilization %.1f%% within %.1f%%" $utilization $limit]
}

# macros: orientation, inside the core, keep-out around each
set allowed [dict get $target orientations]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni $allowed} {
    fail "[$inst getName] orientation $orient, allowed $allowed"
  }
  set box [$inst getBBox]
  set area [expr {$level eq "xbs_top" ? $die : $core}]
  if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
    fail "[$inst getName] lies outside the [expr {$level eq "xbs_top" ? "die" : "core"}]"
  }
}

# partitions on their row, all alike, every one inside the narrow outline
if {$level eq "xbs_top"} {
  for {set k 0} {$k < $partition_count} {incr k} {
    set inst [$block findInst u_pg$k]
    if {$inst eq "NULL"} {
      fail "u_pg$k missing"
      continue
    }
    lassign [$inst getLocation] x y
    set expected_x [expr {$partition_x0 + $k * $partition_pitch}]
    if {abs([um $x] - $expected_x) > 0.001 || abs([um $y] - $partition_y) > 0.001} {
      fail "u_pg$k at ([um $x], [um $y]), planned ($expected_x, $partition_y)"
    }
    if {[um [[$inst getBBox] xMax]] > $narrow_width} {
      fail "u_pg$k reaches beyond the narrow outline"
    }
    if {$k > 0} {
      set west [$block findInst u_pg[expr {$k - 1}]]
      set channel [expr {[um [[$inst getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
      if {$channel > 12.0} {
        fail "channel of $channel um left of u_pg$k, above 12 um"
      }
    }
  }
  pass "partitions on their planned row, channels within 12 um"
}
pass "[llength $macros] macros checked for orientation and core"

if {[info exists macro_halo]} {
  set halo [expr {int($macro_halo * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside macro keep-outs of $macro_halo um"
  } else {
    pass "no cell inside the $macro_halo um keep-outs"
  }
}

# pin sides and layers
proc pin_side {name level} {
  if {$level eq "xbs_port_group"} {
    if {[string match ing_* $name]} {
      return south
    }
    if {[string match scan_out* $name]} {
      return east
    }
    if {[string match scan_* $name]} {
      return west
    }
    return north
  }
  foreach {pattern side} {ing_* south xbar_* north egr_* east axi_* west clk west rst_n west test_mode west scan_* west} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set misplaced 0
set narrow_limit [expr {0.95 * $die_width}]
if {[info exists narrow_width]} {
  set narrow_limit $narrow_width
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin shape"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set side north
  set nearest [dict get $distances north]
  foreach {edge distance} $distances {
    if {$distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  set expected [pin_side $name $level]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} {
      puts "  $name on the $side edge, expected $expected"
    }
  }
  if {[$layer getRoutingLevel] > $top_level} {
    incr misplaced
    puts "  $name on [$layer getName], above [dict get $target top_layer]"
  }
  if {$level eq "xbs_top" && $expected ne "east" && [um $x] > $narrow_limit} {
    incr misplaced
    puts "  $name at x = [um $x] um, outside the narrow outline"
  }
}
if {$misplaced > 0} {
  fail "$misplaced pins on a wrong side, layer or beyond the narrow outline"
} else {
  pass "[llength [$block getBTerms]] pins on their sides and layers"
}

# M7 reservation: a third of the tracks, in stripes of one period over the outline
if {$level eq "xbs_top"} {
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserve_layer} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      continue
    }
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  set stripes [lsort -integer -index 0 $stripes]
  set grid [$block findTrackGrid [$tech findLayer $reserve_layer]]
  set tracks [$grid getGridX]
  set blocked 0
  set index 0
  foreach track $tracks {
    while {$index < [llength $stripes] && [lindex $stripes $index 1] < $track} {
      incr index
    }
    if {$index < [llength $stripes] && [lindex $stripes $index 0] <= $track} {
      incr blocked
    }
  }
  set uneven 0
  for {set i 1} {$i < [llength $stripes]} {incr i} {
    set step [um [expr {[lindex $stripes $i 0] - [lindex $stripes [expr {$i - 1}] 0]}]]
    if {abs($step - $reserve_period) > 0.001} {
      incr uneven
    }
  }
  set needed [expr {int(ceil([llength $tracks] / 3.0))}]
  if {$blocked < $needed || $uneven > 0} {
    fail "M7 reservation $blocked of [llength $tracks] tracks, $needed needed, $uneven uneven stripes"
  } else {
    pass "M7 reservation $blocked of [llength $tracks] tracks in [llength $stripes] stripes of period $reserve_period um"
  }
}

# routing layers of the flow's settings
set last_layer [lindex [split $routing_layers -] end]
if {$last_layer ne [dict get $target top_layer]} {
  fail "signal routing ends on $last_layer, target [dict get $target top_layer]"
} else {
  pass "signal routing layers $routing_layers"
}

# scan chains: every flop reached from a scan_in port, in the stated number of chains
# the next stage of a chain: a scan input, a partition's scan input or the
# chain's scan output, found through the repair buffers between; a chain
# that crosses the top's band to its west end passes about 20 of them
proc next_stage {start chain depth} {
  set frontier [list $start]
  set visited [dict create [$start getName] 1]
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq "scan_out\[$chain\]"} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin eq "SI" || ([$master isBlock] && $pin eq "scan_in\[$chain\]")} {
          return [list inst [$iterm getInst]]
        }
        # a reset synchronizer flop has no scan twin and takes the chain on D
        # through its own multiplexer
        if {$pin eq "D" && [string match DFFASR* [$master getName]]} {
          return [list inst [$iterm getInst]]
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential] && ![$master isBlock]} {
          foreach out [[$iterm getInst] getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
              continue
            }
            foreach load [[$out getNet] getITerms] {
              if {[[$load getMTerm] getName] eq "D" && [string match DFFASR* [[[$load getInst] getMaster] getName]]} {
                return [list inst [$load getInst]]
              }
            }
          }
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $visited [[$out getNet] getName]]} {
              dict set visited [[$out getNet] getName] 1
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    dict set flops [$inst getName] 0
  }
}
set chains 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    set found [next_stage $net $chain 32]
    if {$found eq {}} {
      puts "  chain $chain stops at net [$net getName]"
      foreach iterm [$net getITerms] {
        puts "    [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      }
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    set name [$object getName]
    if {[dict exists $flops $name]} {
      if {[dict get $flops $name]} {
        fail "chain $chain loops at $name"
        break
      }
      dict set flops $name 1
      incr length
    }
    set net ""
    foreach iterm [$object getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {![[$object getMaster] isBlock] || $pin eq "scan_out\[$chain\]"} {
          set net [$iterm getNet]
          break
        }
      }
    }
    if {$net eq ""} {
      break
    }
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  } else {
    incr chains
    puts "  chain $chain: $length flops"
  }
}
set loose 0
dict for {name seen} $flops {
  if {!$seen} {
    incr loose
    if {$loose <= 5} {
      puts "  $name is on no chain"
    }
  }
}
if {$loose > 0} {
  fail "$loose of [dict size $flops] flops on no chain"
} elseif {$chains == [dict get $target chains]} {
  pass "$chains chains hold all [dict size $flops] flops"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
