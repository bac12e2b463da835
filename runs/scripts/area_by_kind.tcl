# Area of a placed or routed layout by kind of cell, from its DEF: macros,
# taps, flops, clock tree buffers, hold buffers, port buffers, repair
# buffers and logic, by the instance names that the layout steps give.
# Filler cells are left out, as in the floorplan check's utilization.
#   DEF_FILE=... LEF_FILES="..." openroad -no_init -no_splash -exit runs/scripts/area_by_kind.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDefUnits]) ** 2}]

proc kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match TAPCELL* $cell]} { return tap }
  if {[regexp {^hold[0-9]} $name]} { return hold }
  if {[regexp {^clkbuf|^clkload|_cts_} $name]} { return clock_tree }
  if {[regexp {^(input|output)[0-9]} $name]} { return port_buffer }
  if {[regexp {^(rebuffer|split|wire)[0-9]} $name]} { return repair_buffer }
  if {[$master isSequential]} { return flop_or_gate }
  if {[regexp {^(BUF|INV|HB)} $cell]} { return other_buffer }
  return logic
}

set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set k [kind $inst $master]
  dict incr count $k
  set a [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  dict set area $k [expr {[dict exists $area $k] ? [dict get $area $k] + $a : $a}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
set total 0.0
puts [format "%-14s %7s %10s" kind cells um2]
foreach k [lsort [dict keys $area]] {
  puts [format "%-14s %7d %10.1f" $k [dict get $count $k] [dict get $area $k]]
  set total [expr {$total + [dict get $area $k]}]
}
puts [format "%-14s %7s %10.1f" total "" $total]
puts [format "core %.1f um2, utilization %.2f%%" $core_area [expr {100.0 * $total / $core_area}]]
# hold cells by master
set masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]} [$inst getName]]} {
    dict incr masters [[$inst getMaster] getName]
  }
}
foreach m [lsort [dict keys $masters]] {
  puts [format "hold cells %-22s %6d" $m [dict get $masters $m]]
}
# hold cells by what drives their chain: an input port (by bus name), or
# a cell, walking back through buffers and inverters
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set heads [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]} [$inst getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
  set head cell
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      set head [expr {[llength $bterms] ? "port [lindex [split [[lindex $bterms 0] getName] {[}] 0]" : "undriven"}]
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      break
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  dict incr heads $head
}
foreach h [lsort [dict keys $heads]] {
  puts [format "hold cells after %-24s %6d" $h [dict get $heads $h]]
}
