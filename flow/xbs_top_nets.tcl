# nets wired straight between a port and a partition pin, with no row near
# them for a buffer
proc straight_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# hold repair stops at ends that it cannot mend, so the partitions' input
# pins on those nets are set aside while it works, in both modes
proc straight_inputs {} {
  set names {}
  foreach net [straight_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set pins [get_pins $names]
  if {[llength $pins] != [llength $names]} {
    error "found [llength $pins] of [llength $names] partition input pins"
  }
  return $pins
}

proc set_hold_aside {pins} {
  foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -to $pins
  }
  set_mode func
}

proc restore_hold {pins} {
  foreach mode {func shift} {
    set_mode $mode
    unset_path_exceptions -hold -to $pins
  }
  set_mode func
}
