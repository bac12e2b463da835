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

# Hold of the outputs that the band drives. Their budgets count from the
# register nearest the mean clock arrival. With the partitions' views that
# register is one of the band's, which can share most of its branch with an
# output's register and so earn up to 42 ps of reconvergence credit at FF;
# timed flat it is a partition's, which shares only the trunk. For each
# output driven from the band and timed against clk, the credit beyond
# `credit` ps is taken off its minimum output delay while hold is repaired.
# Returns what restore_port_credit needs.
proc limit_port_credit {credit} {
  set changed {}
  foreach {mode scene} {func func_FF shift shift_FF} {
    set_mode $mode
    foreach port [[ord::get_db_block] getBTerms] {
      if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
        continue
      }
      set driver ""
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {$driver eq "" || [string match port_buffer_* $driver]} {
        continue
      }
      set name [$port getName]
      set ends [find_timing_paths -path_delay min -to [get_ports $name] -scenes $scene]
      if {[llength $ends] == 0 || ![$ends is_output_delay]
          || [get_full_name [$ends target_clk]] ne "clk"} {
        continue
      }
      set crpr [expr {-[sta::time_sta_ui [$ends crpr]]}]
      if {$crpr <= $credit} {
        continue
      }
      set reference [[$ends target_clk_path] pin]
      set_output_delay -min [expr {$credit - $crpr}] -clock clk -reference_pin $reference [get_ports $name]
      lappend changed [list $mode $name [get_full_name $reference]]
    }
  }
  set_mode func
  puts "port credit: [llength $changed] outputs held with at most $credit ps of reconvergence credit"
  return $changed
}

proc restore_port_credit {changed} {
  foreach item $changed {
    lassign $item mode name reference
    set_mode $mode
    set_output_delay -min 0 -clock clk -reference_pin [get_pins $reference] [get_ports $name]
  }
  set_mode func
}
