# rising clock at a pin, midway between early and late
proc clock_arrival {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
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

# a corner's timing view and how far the partition's registers lie, on
# average, below the latest of them, which the view's max_clock_tree_path is
proc partition_clock {view clock} {
  set file [open $view]
  set text [read $file]
  close $file
  set file [open $clock]
  set figures [read $file]
  close $file
  if {![regexp {mean_below_latest_ps\s+([-0-9.]+)} $figures -> below]} {
    error "no mean_below_latest_ps in $clock"
  }
  list $text $below
}

proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# inputs, clock pins included, which odb does not count as signals
proc is_input {iterm} {
  expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}
}

# the timer's name of a pin, where odb escapes the brackets of a bus
proc iterm_name {iterm} {
  string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the tree from the clock port to the partitions' pins: the instances on
# the way and the load pins where the band's part of the tree branches off
proc band_branches {} {
  set partitions [partition_instances]
  set ancestors {}
  set trunk {}
  foreach inst $partitions {
    set net [[$inst findITerm clk] getNet]
    while {1} {
      if {[dict exists $trunk [$net getName]]} {
        break
      }
      dict set trunk [$net getName] $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      dict set ancestors [$driver getName] 1
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock cell [$driver getName] above [$inst getName] has [llength $inputs] inputs"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  set branches {}
  dict for {name net} $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_input $iterm] && ![dict exists $ancestors [$inst getName]] && [$inst getMaster] ne [[lindex $partitions 0] getMaster]} {
        lappend branches $iterm
      }
    }
  }
  lsort -command {apply {{a b} {string compare [iterm_name $a] [iterm_name $b]}}} $branches
}

# register clock pins below a load pin, found through the tree's buffers,
# inverters and clock gates
proc branch_sinks {iterm sinks} {
  set found {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set name [iterm_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $sinks $name]} {
      lappend found $name
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$pin getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[is_input $load]} {
            lappend queue $load
          }
        }
      }
    }
  }
  return $found
}

# arrivals at the band's registers of one scene, by pin name
proc band_arrivals {scene} {
  set arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $scene] {
    dict set arrivals [get_full_name $pin] $time
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# band register mean against each partition's register mean, the latter
# from its pin's arrival, the view's longest insertion at the pin's slew
# and the registers' mean below it; the band's mean counts with the bias
# that sign-off's parasitics add (balance_signoff_bias). Returns lines of
# figures, the worst offset, and the partitions' mean and the middle of
# their range, each less the band's mean
proc hierarchy_offsets {scene label view clock} {
  lassign [partition_clock $view $clock] text below
  set bias [scene_bias $scene]
  set band [expr {[mean [dict values [band_arrivals $scene]]] + $bias}]
  set lines {}
  set worst 0.0
  set means {}
  foreach inst [partition_instances] {
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin [expr {$scene eq "default" ? "" : $scene}]]
    set slew [get_property $pin slew_max]
    set registers [expr {$arrival + [view_insertion $text max_clock_tree_path $slew] - $below}]
    set offset [expr {$band - $registers}]
    lappend means $registers
    lappend lines [format "%s %s pin_ps %.1f slew_ps %.1f register_mean_ps %.1f band_offset_ps %.1f" \
      $label [$inst getName] $arrival $slew $registers $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  set lines [linsert $lines 0 [format "%s band_register_mean_ps %.1f signoff_bias_ps %.1f partition_register_mean_ps %.1f offset_ps %.1f worst_offset_ps %.1f" \
    $label [expr {$band - $bias}] $bias [mean $means] [expr {$band - [mean $means]}] $worst]]
  set middle [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
  list [join $lines \n] $worst [expr {[mean $means] - $band}] [expr {$middle - $band}]
}

# the difference that sign-off's parasitics add to the band's offset
# against the partitions, at the scene's corner
proc scene_bias {scene} {
  set corner [expr {[string match *FF $scene] ? "FF" : "SS"}]
  if {![dict exists $::balance_signoff_bias $corner]} {
    error "no balance_signoff_bias for corner $corner"
  }
  dict get $::balance_signoff_bias $corner
}

# every scene's offsets to reports/NAME.balance; the slow views serve the
# slow scenes and the fast views the fast ones
proc report_balance {name} {
  set lines {}
  set worst 0.0
  foreach scene [sta::scenes] {
    set scene [$scene name]
    if {[string match *FF $scene]} {
      set views [list $::env(PARTITION_FAST_VIEW) $::env(PARTITION_FAST_CLOCK)]
    } else {
      set views [list $::env(PARTITION_VIEW) $::env(PARTITION_CLOCK)]
    }
    lassign [hierarchy_offsets $scene $scene {*}$views] text offset
    lappend lines $text
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  lappend lines [format "worst_band_offset_ps %.1f window_ps %.1f" $worst $::partition_window]
  set text [join $lines \n]
  puts $text
  set file [open $::reports/$name.balance w]
  puts $file $text
  close $file
  return $worst
}

# the branch's register mean short of each scene's target, by scene
proc branch_errors {targets pins} {
  set errors {}
  dict for {scene target} $targets {
    set arrivals [band_arrivals $scene]
    set times {}
    foreach pin $pins {
      lappend times [dict get $arrivals $pin]
    }
    dict set errors $scene [expr {$target - [mean $times]}]
  }
  return $errors
}

proc worst_error {errors} {
  set worst 0.0
  foreach error [dict values $errors] {
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}

proc format_errors {errors} {
  set text {}
  dict for {scene error} $errors {
    lappend text [format "%s %.1f" $scene $error]
  }
  join $text ", "
}

# a partition's register mean in each scene, from its pin
proc partition_means {inst views} {
  set means {}
  foreach scene [dict keys $views] {
    lassign [dict get $views $scene] text below
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin $scene]
    set slew [get_property $pin slew_max]
    dict set means $scene [expr {$arrival + [view_insertion $text max_clock_tree_path $slew] - $below}]
  }
  return $means
}

# the view text and mean_below_latest of each scene but shift's, by scene
proc scene_views {} {
  set views {}
  foreach scene [sta::scenes] {
    set scene [$scene name]
    if {[string match shift_* $scene]} {
      continue
    }
    if {[string match *FF $scene]} {
      dict set views $scene [partition_clock $::env(PARTITION_FAST_VIEW) $::env(PARTITION_FAST_CLOCK)]
    } else {
      dict set views $scene [partition_clock $::env(PARTITION_VIEW) $::env(PARTITION_CLOCK)]
    }
  }
  return $views
}

# a driver's location a distance from its partition pin along the row,
# away from the driver of its input net, so that both its nets grow
proc driver_location {cell pin_iterm distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $cell]
  set box [$pin_iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set source_x $pin_x
  foreach iterm [$inst getITerms] {
    if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set source_x [lindex [$other getAvgXY] 1]
        }
      }
    }
  }
  set sign [expr {$pin_x >= $source_x ? 1 : -1}]
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {$pin_x + $sign * round($distance * $dbu)}]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  list $x [lindex [$inst getLocation] 1]
}

proc move_driver {cell location} {
  set inst [[ord::get_db_block] findInst $cell]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$location
}

# every partition pin gets a buffer of its own beside it, unless an earlier
# pass gave it one; the tree's own buffers stay where the tree builder put
# them. Each driver then gets a master and a distance
# from its pin: the master sets a cell delay, which scales with the corner
# as the partitions' own trees do, and the distance a wire delay, which
# does not. A path whose trunk has more wire than another's is so matched
# by wire, and one with more cells by cells, and the partitions meet at
# both corners together rather than at one of them.
proc balance_partitions {masters first tolerance distances} {
  set views [scene_views]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers {}
  foreach inst [partition_instances] {
    set iterm [$inst findITerm clk]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [llength [[$iterm getNet] getITerms]] == 2 && [string match partition_balance* [$driver getName]]} {
      dict set drivers [$inst getName] [$driver getName]
      continue
    }
    set box [$iterm getBBox]
    set cell [insert_buffer -buffer_cell $first -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name partition_balance -net_name partition_balance]
    foreach other [[[$inst findITerm clk] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set cell [[$other getInst] getName]
      }
    }
    dict set drivers [$inst getName] $cell
  }
  estimate_parasitics -placement

  # each driver's register means by distance and master
  set trials {}
  foreach inst [partition_instances] {
    set cell [dict get $drivers [$inst getName]]
    set original [get_property [get_cells $cell] ref_name]
    set home [[[ord::get_db_block] findInst $cell] getLocation]
    foreach distance $distances {
      move_driver $cell [driver_location $cell [$inst findITerm clk] $distance]
      foreach master $masters {
        replace_cell $cell $master
        estimate_parasitics -placement
        dict set trials [$inst getName] [list $distance $master] [partition_means $inst $views]
      }
    }
    replace_cell $cell $original
    move_driver $cell $home
  }
  estimate_parasitics -placement

  # the targets: of the pairs of slow and fast means that the trials give,
  # the earliest that the worst partition's best trial comes within half
  # the tolerance of, or as near as any pair comes. A partition's trials cannot move
  # its two corners apart at will, so the targets are chosen for all
  # partitions together rather than as the latest mean of each corner.
  set scenes [dict keys $views]
  if {[llength $scenes] != 2} {
    error "the partition balance needs one slow and one fast scene, not $scenes"
  }
  set points {}
  dict for {name by_trial} $trials {
    set list {}
    dict for {trial means} $by_trial {
      lappend list [dict get $means [lindex $scenes 0]] [dict get $means [lindex $scenes 1]]
    }
    lappend points $list
  }
  set candidates {}
  foreach list $points {
    foreach {slow fast} $list {
      set worst 0.0
      foreach other $points {
        set nearest 1e9
        foreach {s f} $other {
          set error [expr {max(abs($slow - $s), abs($fast - $f))}]
          if {$error < $nearest} {
            set nearest $error
          }
        }
        if {$nearest > $worst} {
          set worst $nearest
        }
      }
      lappend candidates [list $worst $slow $fast]
    }
  }
  set best_error [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 0}]]
  set allowed [expr {max($best_error + 0.1, $tolerance / 2.0)}]
  set best_sum ""
  foreach candidate $candidates {
    lassign $candidate worst slow fast
    if {$worst <= $allowed && ($best_sum eq "" || $slow + $fast < $best_sum)} {
      set best_sum [expr {$slow + $fast}]
      set chosen $worst
      set targets [dict create [lindex $scenes 0] $slow [lindex $scenes 1] $fast]
    }
  }
  set best_error $chosen
  puts [format "partition targets: %s, worst error %.1f ps" [format_errors $targets] $best_error]

  # the trial with the smallest worst error; among those within the
  # tolerance, the one nearest its pin
  foreach inst [partition_instances] {
    set best ""
    dict for {trial means} [dict get $trials [$inst getName]] {
      set errors {}
      dict for {scene target} $targets {
        dict set errors $scene [expr {$target - [dict get $means $scene]}]
      }
      set worst [expr {abs([worst_error $errors])}]
      set score [expr {$worst <= $tolerance ? [lindex $trial 0] : 1e6 + $worst}]
      if {$best eq "" || $score < $best_score} {
        set best $trial
        set best_score $score
      }
    }
    lassign $best distance master
    set cell [dict get $drivers [$inst getName]]
    move_driver $cell [driver_location $cell [$inst findITerm clk] $distance]
    replace_cell $cell $master
    estimate_parasitics -placement
    set now [partition_means $inst $views]
    set errors {}
    dict for {scene target} $targets {
      dict set errors $scene [expr {$target - [dict get $now $scene]}]
    }
    puts [format "partition %s: driver %s %s at %.0f um from the pin, short by %s ps" [$inst getName] $cell \
      $master $distance [format_errors $errors]]
  }
}

# delay before each branch of the band's tree whose registers come earlier
# than the partitions' by more than the tolerance in its worst scene: up to
# three buffers before the branch, each of the master that brings the
# branch's mean nearest the middle of the partitions' range (which the
# window on the worst copy judges) in the worst scene, then the
# branch's root resized where that leaves a smaller error. Weakening the
# root first, as an earlier version did, slowed the branch by its load's
# slew, which scales less with the corner than a buffer's delay does.
proc balance_band {masters tolerance} {
  set targets {}
  set views [dict create SS [list $::env(PARTITION_VIEW) $::env(PARTITION_CLOCK)] \
    FF [list $::env(PARTITION_FAST_VIEW) $::env(PARTITION_FAST_CLOCK)]]
  foreach scene [sta::scenes] {
    set scene [$scene name]
    if {[string match shift_* $scene]} {
      continue
    }
    set corner [expr {[string match *FF $scene] ? "FF" : "SS"}]
    lassign [hierarchy_offsets $scene $scene {*}[dict get $views $corner]] text worst lead middle
    dict set targets $scene [expr {[mean [dict values [band_arrivals $scene]]] + $middle}]
  }
  set first [lindex [dict keys $targets] 0]
  set arrivals [band_arrivals $first]
  set count 0
  set added 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach branch [band_branches] {
    set pins [branch_sinks $branch $arrivals]
    incr count [llength $pins]
    if {[llength $pins] == 0} {
      continue
    }
    set load [iterm_name $branch]
    set location [[$branch getInst] getLocation]
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set errors [branch_errors $targets $pins]

    for {set stage 0} {$stage < 3 && [worst_error $errors] > $tolerance} {incr stage} {
      set buffer [insert_buffer -buffer_cell [lindex $masters 0] -load_pins [get_pins $load] \
        -location $location -buffer_name band_balance -net_name band_balance]
      set best ""
      set best_worst [worst_error $errors]
      foreach master $masters {
        replace_cell $buffer $master
        estimate_parasitics -placement
        set worst [worst_error [branch_errors $targets $pins]]
        if {abs($worst) < abs($best_worst)} {
          set best $master
          set best_worst $worst
        }
      }
      if {$best eq ""} {
        remove_buffers $buffer
        estimate_parasitics -placement
        puts [format "branch %s: %d registers short by %s ps, no buffer helps" $load [llength $pins] [format_errors $errors]]
        break
      }
      replace_cell $buffer $best
      estimate_parasitics -placement
      incr added
      set errors [branch_errors $targets $pins]
      puts [format "branch %s: %d registers, %s before it, short by %s ps" \
        $load [llength $pins] $best [format_errors $errors]]
      set load [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
    }

    set root [[$branch getInst] getName]
    set original [[[$branch getInst] getMaster] getName]
    if {abs([worst_error $errors]) > $tolerance && [regexp {^BUF} $original]} {
      set resized $original
      set resized_worst [worst_error $errors]
      foreach master $masters {
        replace_cell $root $master
        estimate_parasitics -placement
        set worst [worst_error [branch_errors $targets $pins]]
        if {abs($worst) < abs($resized_worst)} {
          set resized $master
          set resized_worst $worst
        }
      }
      replace_cell $root $resized
      estimate_parasitics -placement
      set errors [branch_errors $targets $pins]
      puts [format "branch %s: %d registers, root %s made %s, short by %s ps" \
        [iterm_name $branch] [llength $pins] $original $resized [format_errors $errors]]
    }
  }
  if {$count != [dict size $arrivals]} {
    error "the band's branches reach $count of its [dict size $arrivals] registers"
  }
  return $added
}
