# nets between a port and a partition pin: each has one buffer, placed and
# fixed by the floorplan in the rows next to the port, and both its nets are
# kept from every repair
proc straight_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    error "no port buffer found"
  }
  return $nets
}

# hold repair stops at ends that it cannot mend, so the partitions' input
# pins on those nets are set aside while it works, in both modes
proc straight_inputs {} {
  set names {}
  foreach net [straight_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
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
