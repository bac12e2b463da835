source flow/common.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# outline: the partition row and the band above it
set master [[ord::get_db] findMaster $partition_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set partition_top [expr {$partition_y + $partition_height}]
set die_height [expr {ceil($partition_top + $band_height)}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
puts "outline $die_width x $die_height um"

set block [ord::get_db_block]

# partitions in one row along the south edge, u_pgk in the k-th place
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp {^u_pg(\d+)$} [$inst getName] -> index]} {
    error "partition instance [$inst getName] is not named u_pgN"
  }
  dict set partitions $index $inst
}
set expected {}
for {set index 0} {$index < $partition_count} {incr index} {
  lappend expected $index
}
if {[lsort -integer [dict keys $partitions]] ne $expected} {
  error "expected partitions u_pg0 to u_pg[expr {$partition_count - 1}], found [dict keys $partitions]"
}
set row_right [expr {$partition_x0 + ($partition_count - 1) * $partition_pitch + $partition_width}]
if {$row_right > $narrow_width} {
  error "partition row ends at $row_right um, beyond the narrow outline"
}
dict for {index inst} $partitions {
  set x [expr {$partition_x0 + $index * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# rows in the north band, in the strip along the south edge and in the
# strip west of the partition row; the last two hold only the buffers of the
# ports wired to partition pins, and the channels carry wires alone. The west
# strip's rows run the whole height, since the placement checker fails on a
# core whose rows leave a gap in y, and blockages keep cells out of them but
# next to the first partition's west pins.
set band_bottom [expr {$partition_top + $band_gap}]
set strip_top [expr {$partition_y - $band_gap}]
set west_right [expr {$partition_x0 - $band_gap}]
set u_pg0 [dict get $partitions 0]
set west_pins {}
foreach iterm [$u_pg0 getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [$iterm getBBox]
  if {[$box xMin] == [[$u_pg0 getBBox] xMin]} {
    lappend west_pins [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set west_sites [expr {int(($west_right - $core_margin) * $dbu) / $site_width}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= $band_bottom * $dbu || $y + $row_height <= $strip_top * $dbu} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
}
set windows {}
foreach pin_y [lsort -integer $west_pins] {
  set reach [expr {$west_row_reach * $row_height}]
  lappend windows [list [expr {$pin_y - $reach}] [expr {$pin_y + $reach}]]
}
# the blockages stay clear of the rows' endcaps, which would be illegal
# under them
set endcap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set open_from [expr {round($strip_top * $dbu)}]
foreach window [concat $windows [list [list [expr {round($band_bottom * $dbu)}] 0]]] {
  lassign $window low high
  if {$low > $open_from} {
    odb::dbBlockage_create $block [expr {round($core_margin * $dbu) + $endcap_width}] $open_from \
      [expr {round($core_margin * $dbu) + $west_sites * $site_width - $endcap_width}] $low
  }
  set open_from $high
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $band_gap -halo_width_y $band_gap

# egress output registers at the east end of the band; left alone, the placer
# keeps them next to the resolver and pulls the resolver east of the center
set region [odb::dbRegion_create $block egress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round(($core_right - $egress_width) * $dbu)}] \
  [expr {round($band_bottom * $dbu)}] [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region egress]
foreach inst [$block getInsts] {
  if {[string match $egress_registers [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "no instance matches $egress_registers"
}

# reserved stripes on M7, a third of its tracks, over the whole outline
set layer [[ord::get_db_tech] findLayer $reserve_layer]
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $reserve_period}]} {
  set x1 [expr {min($x + $reserve_width, $die_width)}]
  odb::dbObstruction_create $block $layer [expr {round($x * $dbu)}] 0 \
    [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
}

# pins
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)(?:\[(\d+)\])?$} [$bterm getName] -> bus index] && $bus eq $base} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $base"
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# bits of output or port j of a bus that is packed by 32
proc lane_bits {base lane} {
  set bits [bus_bits $base]
  set width [expr {[llength $bits] / 32}]
  lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]
}

# ports wired straight to a single partition pin on its north, south or west
# edge sit level with that pin on the die edge, on the pin's layer
set straight 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set pin_layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box yMax] == [$inst_box yMax]} {
    set location [list $x $die_height]
  } elseif {[$pin_box yMin] == [$inst_box yMin]} {
    set location [list $x 0]
  } elseif {[$pin_box xMin] == [$inst_box xMin]} {
    set location [list 0 $y]
  } else {
    continue
  }
  place_pin -pin_name [$bterm getName] -layer $pin_layer -location $location -force_to_die_boundary
  incr straight
}
puts "pins level with a partition pin: $straight"

# crossbar selects and output ready at the middle of the north edge, by output
set center {}
for {set lane 0} {$lane < 32} {incr lane} {
  foreach bus {xbar_sel_valid xbar_sel_port xbar_out_ready} {
    lappend center {*}[lane_bits $bus $lane]
  }
}
set x [expr {$north_center - [llength $center] * $pin_step / 2.0}]
foreach name $center {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pin_step}]
}

# egress summary on the east edge in output order, output 0 at the north end;
# only these pins move with the outline
set east {}
for {set lane 0} {$lane < 32} {incr lane} {
  foreach bus {egr_valid egr_src_port egr_class egr_resend egr_seq} {
    lappend east {*}[lane_bits $bus $lane]
  }
}
set y [expr {($band_bottom + $core_top) / 2.0 + [llength $east] * $east_step / 2.0}]
set count 0
foreach name $east {
  set layer [lindex $east_layers [expr {$count % [llength $east_layers]}]]
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $east_step}]
  incr count
}

# clock, resets, test and the AXI interface on the west edge of the band
set first {clk rst_n axi_aresetn test_mode scan_en axi_aclk}
set rest {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && $name ni $first} {
    lappend rest $name
  }
}
set west [concat $first [lsort -dictionary $rest]]
set y [expr {($band_bottom + $core_top) / 2.0 + [llength $west] * $pin_step / 2.0}]
foreach name $west {
  if {![string match axi_* $name] && $name ni $first && ![string match scan_* $name]} {
    error "port $name has no edge"
  }
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pin_step}]
}

# every north, south and west pin inside the narrow outline
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
  if {[$box xMax] > $narrow_width * $dbu && [$box xMax] < $die_width * $dbu} {
    error "port [$bterm getName] lies beyond the narrow outline"
  }
}

# a buffer at each port wired to a partition pin, placed in the rows next to
# the port: ingress in the south strip under its pin, crossbar beats in the
# band's top rows under theirs, scan inputs west of the first partition.
# Placed here and fixed, so that no later step moves them or pads their nets.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set core_top_dbu [expr {round($core_top * $dbu)}]
set south_rows {}
set north_rows {}
set west_rows {}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top * $dbu} {
    lappend south_rows $row
  } elseif {[$box xMax] <= round($west_right * $dbu)} {
    foreach window $windows {
      if {[$box yMin] >= [lindex $window 0] && [$box yMax] <= [lindex $window 1]} {
        lappend west_rows $row
        break
      }
    }
  } else {
    lappend band_rows [list [$box yMin] $row]
  }
}
foreach pair [lrange [lsort -integer -decreasing -index 0 $band_rows] 0 [expr {$north_buffer_rows - 1}]] {
  lappend north_rows [lindex $pair 1]
}
set placements {south {} north {} west {}}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin_box [$iterm getBBox]
  set port_box [$bterm getBBox]
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_[string trim $stem _]]
  set inner [odb::dbNet_create $block [$buffer getName]_net]
  $iterm disconnect
  $iterm connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  foreach each [list $net $inner] {
    $each setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$port_box yMin] == 0} {
    dict lappend placements south [list $buffer $x $y]
  } elseif {[$port_box xMin] == 0} {
    dict lappend placements west [list $buffer [expr {round(($core_margin + $west_right) / 2 * $dbu)}] $y]
  } else {
    dict lappend placements north [list $buffer $x $core_top_dbu]
  }
}

# each buffer in the free slot nearest its wish among the given rows; a row
# fills from west to east, so the buffers go in order of x
proc place_in_rows {buffers rows} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set ibox [$inst getBBox]
      lappend placed [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }
  set free {}
  set taken {}
  foreach row $rows {
    set box [$row getBBox]
    dict set free $row [$box xMin]
    set spans {}
    foreach ibox $placed {
      lassign $ibox x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
        lappend spans [list $x0 $x1]
      }
    }
    dict set taken $row [lsort -integer -index 0 $spans]
  }
  foreach item [lsort -integer -index 1 $buffers] {
    lassign $item buffer x y
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set wish [expr {$x - $width / 2}]
      set left [expr {max($wish, [dict get $free $row])}]
      set left [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
      foreach span [dict get $taken $row] {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set left [expr {$origin + int(ceil(([lindex $span 1] - $origin) / double($site))) * $site}]
        }
      }
      if {$left + $width > [$box xMax]} {
        continue
      }
      set cost [expr {abs($left - $wish) + abs([$box yMin] - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row $left]
      }
    }
    if {$best eq {}} {
      error "no room for [$buffer getName] in its rows"
    }
    lassign $best cost row left
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict set free $row [expr {$left + $width}]
  }
}

foreach {side rows} [list south $south_rows north $north_rows west $west_rows] {
  if {[llength [dict get $placements $side]] > 0} {
    if {[llength $rows] == 0} {
      error "no $side rows for the port buffers"
    }
    place_in_rows [dict get $placements $side] $rows
  }
  puts "port buffers $side: [llength [dict get $placements $side]] in [llength $rows] rows"
}

report_stage 1_floorplan
save_stage 1_floorplan
