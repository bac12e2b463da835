source flow/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline; the core snaps to whole rows and sites
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set core [[ord::get_db_block] getCoreArea]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# macro instances by port, the port being the first index in the name
proc macros_by_port {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> port]} {
      error "no port index in macro name $name"
    }
    dict lappend found $port $name
  }
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    error "expected $master macros for ports 0 to 3, found [dict keys $found]"
  }
  dict map {port names} $found {lsort -dictionary $names}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# retry SRAMs: two rows of four under the north strip, each port's pair facing
# one channel so that its read data runs straight up to the beat pins; ports
# 0 and 1 share the west channel and ports 2 and 3 the east one
set retry [macros_by_port $retry_master]
set retry_master_obj [[ord::get_db] findMaster $retry_master]
set retry_width [expr {[$retry_master_obj getWidth] / 1000.0}]
set retry_height [expr {[$retry_master_obj getHeight] / 1000.0}]
set channel_width [expr {($core_right - $core_margin - 4 * $retry_width) / 2.0}]
if {$channel_width < 4.0} {
  error "retry channel of $channel_width um is too narrow"
}
set row_top [snap_down [expr {$core_top - $north_strip - $retry_height}] $macro_grid_y]
# the rows stand apart, since a pin at the top of a lower macro can't be
# reached right under the obstruction of the one above it
set row_bottom [snap_down [expr {$row_top - $retry_height - $retry_row_gap}] $macro_grid_y]
set pair_west $core_margin
set pair_east [expr {$core_right - 2 * $retry_width - $channel_width}]
set retry_places [dict create \
  0 [list $pair_west $row_top] 1 [list $pair_west $row_bottom] \
  2 [list $pair_east $row_top] 3 [list $pair_east $row_bottom]]
set channels {}
foreach port {0 1 2 3} {
  lassign [dict get $retry_places $port] x y
  lassign [dict get $retry $port] facing_east facing_west
  place_macro -macro_name $facing_east -location [list $x $y] -orientation MY -exact
  set x_channel [expr {$x + $retry_width}]
  set x_west [expr {$x_channel + $channel_width}]
  place_macro -macro_name $facing_west -location [list $x_west $y] -orientation R0 -exact
  lappend channels [list $x_channel $y $x_west [expr {$y + $retry_height}]]
}

# VOQ SRAMs: flush with the west and east core edges at mid height of the
# logic below the retry rows, pins facing the pick logic. Both stay on the
# macro grid, because the macro is 28 um tall, which is no whole number of
# M4 tracks, and pins off the tracks can't be reached.
set voq [macros_by_port $voq_master]
set voq_master_obj [[ord::get_db] findMaster $voq_master]
set voq_width [expr {[$voq_master_obj getWidth] / 1000.0}]
set voq_height [expr {[$voq_master_obj getHeight] / 1000.0}]
set voq_middle [expr {($core_margin + $row_bottom) / 2.0}]
set voq_upper [snap_down $voq_middle $macro_grid_y]
set voq_lower [snap_down [expr {$voq_upper - $voq_height}] $macro_grid_y]
set voq_places [dict create \
  0 [list $core_margin $voq_upper MY] 1 [list $core_margin $voq_lower MY] \
  2 [list [expr {$core_right - $voq_width}] $voq_upper R0] \
  3 [list [expr {$core_right - $voq_width}] $voq_lower R0]]
foreach port {0 1 2 3} {
  lassign [dict get $voq_places $port] x y orient
  place_macro -macro_name [lindex [dict get $voq $port] 0] -location [list $x $y] -orientation $orient -exact
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# rows and taps; rows are cut around every macro by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# retry channels take the hold buffers of the SRAM inputs, so logic is held
# below full density there; the box stays clear of the endcaps, which a
# blockage over them makes illegal
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / 1000.0}]
set inset [expr {$macro_halo + 2 * $endcap_width}]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] -max_density $channel_density
}

# pin helpers, a port owning a quarter of each packed bus
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(\w+)(?:\[(\d+)\])?$} $name -> bus index] && $bus eq $base} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $base"
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

proc port_bits {base port} {
  set bits [bus_bits $base]
  if {[llength $bits] % 4 != 0} {
    error "$base has [llength $bits] bits, not four ports' worth"
  }
  set width [expr {[llength $bits] / 4}]
  lrange $bits [expr {$port * $width}] [expr {($port + 1) * $width - 1}]
}

# spreads pins evenly along one edge, each on a track of its layer
proc place_edge {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {top bottom}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {($first + round(($position * 1000 - $first) / $pitch) * $pitch) / 1000.0}]
    switch $edge {
      top    { set location [list $track $::die_height] }
      bottom { set location [list $track 0] }
      left   { set location [list 0 $track] }
      right  { set location [list $::die_width $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# north: each port's beats and its resolver and matcher bits in port order,
# the shared clock, reset, slot and register pins between ports 1 and 2
set north {}
foreach port {0 1 2 3} {
  if {$port == 2} {
    lappend north clk rst_n slot_start
    foreach bus {cfg_req_valid cfg_req_write cfg_req_port cfg_req_voq cfg_req_field cfg_req_tag
                 cfg_rsp_valid cfg_rsp_tag cfg_rsp_data} {
      lappend north {*}[bus_bits $bus]
    }
  }
  foreach bus {xbar_beat_valid xbar_beat_data res_req_valid res_req_sched res_req_retry
               res_req_output res_req_class res_req_entry res_req_seq
               res_rsp_valid res_rsp_ack res_rsp_entry
               mat_req_bits mat_gnt_valid mat_gnt_output} {
    lappend north {*}[port_bits $bus $port]
  }
}
place_edge $north top $pin_layer_vertical $core_margin $core_right

# south: the ingress ports in port order
set south {}
foreach port {0 1 2 3} {
  foreach bus {ing_cell_valid ing_cell_ready ing_cell_data ing_enq_valid ing_enq_ready
               ing_enq_voq ing_deq_valid ing_deq_voq} {
    lappend south {*}[port_bits $bus $port]
  }
}
place_edge $south bottom $pin_layer_vertical $core_margin $core_right

# scan: chain k enters on the west and leaves on the east at the same height,
# in the k-th band from the south
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
if {[llength $scan_in] != $scan_chains || [llength $scan_out] != $scan_chains} {
  error "expected $scan_chains scan inputs and outputs"
}
place_edge $scan_in left $pin_layer_horizontal $core_margin $core_top
place_edge $scan_out right $pin_layer_horizontal $core_margin $core_top
set band [expr {($core_top - $core_margin) / $scan_chains}]
place_pin -pin_name scan_en -layer $pin_layer_horizontal \
  -location [list 0 [expr {$core_margin + 4 * $band}]] -force_to_die_boundary

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

report_stage 1_floorplan
save_stage 1_floorplan
