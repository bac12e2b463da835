proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the instance pin that drives an input pin, seen through buffers and
# inverters, or empty for a port or an undriven net
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# reset synchronizers on the chains, as chain -> {gate first second}, where
# the gate is the first stage's scan multiplexer fed from the last partition
proc scan_synchronizers {} {
  set block [ord::get_db_block]
  set last_partition [$block findInst u_pg[expr {$::partition_count - 1}]]
  set asynchronous {}
  foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      dict set asynchronous [$inst getName] $inst
    }
  }

  set found {}
  set stage_names {}
  dict for {chain prefix} $::scan_synchronizers {
    set stages {}
    dict for {name inst} $asynchronous {
      if {[string match $prefix.* $name]} {
        lappend stages $inst
      }
    }
    if {[llength $stages] != 2} {
      error "$prefix has [llength $stages] asynchronous flops, expected 2"
    }

    # second stage
    lassign $stages first second
    set driver [driver_of [$second findITerm D]]
    if {$driver eq "" || [$driver getInst] ne $first} {
      lassign $stages second first
      set driver [driver_of [$second findITerm D]]
    }
    if {$driver eq "" || [$driver getInst] ne $first} {
      error "$prefix: neither asynchronous flop takes the other's output"
    }

    # scan multiplexer of the first stage
    set partition_out [$last_partition findITerm "scan_out\[$chain\]"]
    set gate_out [driver_of [$first findITerm D]]
    set gate ""
    if {$gate_out ne ""} {
      foreach iterm [[$gate_out getInst] getITerms] {
        if {[$iterm isInputSignal] && [driver_of $iterm] eq $partition_out} {
          set gate [$gate_out getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "$prefix: the first stage is not fed from [$last_partition getName] scan_out\[$chain\]"
    }

    dict set found $chain [list $gate $first $second]
    lappend stage_names [$first getName] [$second getName]
  }

  dict for {name inst} $asynchronous {
    if {$name ni $stage_names} {
      error "asynchronous flop $name belongs to no synchronizer of a chain"
    }
  }
  return $found
}

# next stage of a chain from a net: a scan flop, a partition, a synchronizer
# stage or its multiplexer, or the chain's end
proc chain_step {net chain synchronizer} {
  lassign $synchronizer gate first second
  set frontier [list $net]
  set visited [dict create [$net getName] 1]
  for {set depth 0} {$depth <= $::scan_link_depth && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list end $bterm ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst QN]
        }
        if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
          return [list partition $inst "scan_out\[$chain\]"]
        }
        if {$pin eq "D" && ($inst eq $first || $inst eq $second)} {
          return [list flop $inst QN]
        }
        if {$inst eq $gate} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              return [list gate $inst [[$out getMTerm] getName]]
            }
          }
        }
        if {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            set next [$out getNet]
            if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $visited [$next getName]]} {
              dict set visited [$next getName] 1
              lappend following $next
            }
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

# every chain traced from scan_in to scan_out, which must meet each scan flop
# and synchronizer stage once
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set synchronizers [scan_synchronizers]
  set expected [expr {2 * [dict size $synchronizers]}]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr expected
    }
  }

  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set synchronizer {"" "" ""}
    if {[dict exists $synchronizers $chain]} {
      set synchronizer [dict get $synchronizers $chain]
    }
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        error "chain $chain is open after $length flops"
      }
      set found [chain_step $net $chain $synchronizer]
      if {$found eq {}} {
        error "chain $chain stops at net [$net getName] after $length flops"
      }
      lassign $found kind object pin
      if {$kind eq "end"} {
        break
      }
      if {$kind eq "flop"} {
        if {[dict exists $on_chain [$object getName]]} {
          error "chain $chain meets [$object getName] a second time"
        }
        dict set on_chain [$object getName] $chain
        incr length
      }
      set net [[$object findITerm $pin] getNet]
    }
    lappend lengths $length
  }
  if {[dict size $on_chain] != $expected} {
    error "the chains hold [dict size $on_chain] of $expected flops"
  }
  puts "traced chains hold $expected flops: $lengths"
  return $lengths
}
