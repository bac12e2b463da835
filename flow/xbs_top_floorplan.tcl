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

# rows only in the north band; the channels and the strips beside the row
# carry wires alone
set band_bottom [expr {$partition_top + $band_gap}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $band_bottom * $dbu} {
    odb::dbRow_destroy $row
  }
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

report_stage 1_floorplan
save_stage 1_floorplan
