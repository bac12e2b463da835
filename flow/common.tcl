source $::env(SETTINGS)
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

# cells without taps and macros, their area, the core's use and the slvt share
proc cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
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
  return [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ntap_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f\nslvt_cells %d\nslvt_pct %.1f" \
    $cells $cell_area $macro_area $tap_area $core_area $use $slvt $share]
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
