source flow/common.tcl
load_scenes final
set out $::env(HANDOFF_DIR)

# constraints of each mode as the flow holds them, with the port budgets
# resolved against this layout's clock tree. The driving cell's library is
# taken out, since write_sdc names the slow one and the files serve every
# corner.
foreach mode $::env(HANDOFF_MODES) {
  set sdc $out/${design}_$mode.sdc
  write_sdc -mode $mode $sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
}

# taps and fillers have no timing view and stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v

# abstract of the top, ahead of the extraction, which drops the router's
# patches. The reserved stripes are obstructions for the top's own router
# only, and the chip routes through them, so they are taken out of the loaded
# design first; the database is not written again.
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  set abstract $out/$design.lef
  set block [ord::get_db_block]
  set opened 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserve_layer} {
      odb::dbObstruction_destroy $obstruction
      incr opened
    }
  }
  puts "reserved $reserve_layer stripes opened: $opened"

  # shapes are merged as they grow, and the default growth closed the
  # stripes next to the band's wiring
  write_abstract_lef -bloat_factor 4 $abstract

  # no shape of the abstract, pin or obstruction, may enter a reserved stripe
  set stream [open $abstract]
  set layer ""
  set shapes 0
  set blocked {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER (\S+)} $line -> layer] || $layer ne $reserve_layer} {
      continue
    }
    if {[string match *POLYGON* $line]} {
      error "abstract: $reserve_layer polygon not checked: $line"
    }
    if {[regexp {^\s*RECT\s+(\S+) \S+ (\S+) \S+} $line -> x0 x1]} {
      incr shapes
      set first [expr {max(0, int(floor(($x0 - $reserve_width) / $reserve_period)))}]
      for {set stripe $first} {$stripe * $reserve_period < $x1 - 1e-6} {incr stripe} {
        if {$stripe * $reserve_period + $reserve_width > $x0 + 1e-6} {
          dict set blocked $stripe 1
        }
      }
    }
  }
  close $stream
  puts "abstract: $shapes $reserve_layer shapes, [dict size $blocked] reserved stripes entered"
  if {[dict size $blocked]} {
    set stripe [lindex [lsort -integer [dict keys $blocked]] 0]
    error "[dict size $blocked] reserved $reserve_layer stripes blocked in the abstract, the first at x = [expr {$stripe * $reserve_period}] um"
  }
}

# the kit's extraction rules hold a single model, so the parasitics of every
# corner come from the one extraction that the flow times with
extract_routes $platform/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/${design}_$corner.spef
}
