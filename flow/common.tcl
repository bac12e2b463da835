source $::env(SETTINGS)
source $::env(ROUTER_HOOKS)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# nets from the scan inputs to the first scan flop of each chain, through
# the port buffer and any hold buffers
proc scan_input_nets {} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$port getNet]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]
            || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend frontier [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# hold repair may also take the kit's delay cells, which give about 1.6
# times a buffer's delay for their area at FF; the bar on the small drives
# (*xp*) keeps them from every other step. The scan inputs are padded with
# buffers alone, since a delay cell costs more delay at SS for its delay at
# FF, and the top's scan ports leave their paths the least setup slack
proc repair_hold {margin buffer_percent} {
  set scan_nets [get_nets [scan_input_nets]]
  set cells [get_lib_cells $::hold_cells]
  set_dont_touch $scan_nets
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $cells
  unset_dont_touch $scan_nets
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
}

proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# every net with two or more pins has wires, and every supply pin of a cell
# is connected
proc check_connections {} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  puts "unrouted nets [llength $unrouted], unconnected supply pins [llength $open]"
  if {[llength $unrouted] || [llength $open]} {
    error "unrouted nets: [lrange $unrouted 0 4], unconnected supply pins: [lrange $open 0 4]"
  }
}

# cells without taps and macros, their area, the core's use and the slvt share
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set use [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  return [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ntap_area_um2 %.1f\nfill_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f\nslvt_cells %d\nslvt_pct %.1f" \
    $cells $cell_area $macro_area $tap_area $fill_area $core_area $use $slvt $share]
}

proc report_stage {name} {
  set out $::reports/$name
  set figures [cell_figures]
  puts $figures
  set file [open $out.figures w]
  puts $file $figures
  puts $file "wns_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
  puts $file "tns_ns [format %.4f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
  close $file
  report_wns > $out.timing.rpt
  report_tns >> $out.timing.rpt
  report_checks -path_delay max -group_path_count 50 -format end >> $out.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full -fields {slew capacitance fanout} -digits 1 >> $out.timing.rpt
  report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 5 \
    -format full -fields {slew capacitance fanout} -digits 1 >> $out.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
  report_wns
  report_tns
}

# after the tree: setup at the slow corner, hold at the fast one, and the
# shift mode, where scan_en is timed, for hold; port budgets follow the tree
proc load_scenes {name} {
  set slow {}
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
    lappend slow $lib
  }
  set fast {}
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $slow} {
      read_liberty $lib
    }
    lappend fast $lib
  }
  read_db $::build/$name.odb

  set ::clock_tree_built 1
  set_mode func
  define_scene func_SS -mode func -liberty $slow
  define_scene func_FF -mode func -liberty $fast
  set_mode shift
  define_scene shift_FF -mode shift -liberty $fast
  foreach mode {func shift} {
    set ::env(MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  set_mode func

  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# worst slack and total negative slack of each scene, in ns
proc scene_figures {} {
  set lines {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side label} {max setup min hold} {
      lappend lines [format "%s_wns_%s_ns %.4f" $label $name [expr {[sta::worst_slack -$side -scene $name] / 1000.0}]]
      lappend lines [format "%s_tns_%s_ns %.4f" $label $name [expr {[sta::total_negative_slack -$side -scene $name] / 1000.0}]]
    }
  }
  join $lines \n
}

# latency of the registers at each scene, their spread, and how far the
# registers on port paths lie from the mean
proc clock_figures {clock} {
  set ports {}
  foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
    lappend ports [get_full_name $cell]
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    lappend ports [get_full_name $cell]
  }
  set ports [lsort -unique $ports]

  set lines {}
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set counted 0
    dict for {pin time} $pins {
      if {[get_full_name [get_cells -of_objects $pin]] in $ports} {
        set worst [expr {max($worst, abs($time - $mean))}]
        incr counted
      }
    }
    lappend lines [format "latency_%s_ps min %.1f mean %.1f max %.1f" $scene \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    lappend lines [format "port_registers_%s %d furthest_from_mean_ps %.1f" $scene $counted $worst]
  }
  join $lines \n
}

# figures, timing of every scene and the clock
proc report_scenes {name} {
  set out $::reports/$name
  set figures [join [list [cell_figures] [scene_figures] [clock_figures clk]] \n]
  puts $figures
  set file [open $out.figures w]
  puts $file $figures
  close $file

  set file $out.timing.rpt
  report_check_types -max_delay -min_delay > $file
  foreach scene [sta::scenes] {
    set scene [$scene name]
    foreach side {max min} {
      report_checks -path_delay $side -scenes $scene -group_path_count 20 -format end >> $file
      report_checks -path_delay $side -scenes $scene -group_path_count 3 -format full_clock \
        -fields {slew capacitance fanout} -digits 1 >> $file
    }
  }
  report_clock_skew > $out.clock.rpt
  report_clock_skew -hold >> $out.clock.rpt
  report_clock_latency >> $out.clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
}
