source flow/common.tcl
load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the band, M7 straps over the whole outline between the
# reserved stripes, and the M8 and M9 mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m7_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_mesh_width -spacing $strap_mesh_spacing \
  -pitch $strap_mesh_pitch -offset $strap_mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_mesh_width -spacing $strap_mesh_spacing \
  -pitch $strap_mesh_pitch -offset $strap_mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# M5 and M6 straps serve the band and the rows of the port buffers below
# the partition row, in the south strip and west of the first partition:
# blockages keep them out of the channels and the strip east of the row while
# the grid is built
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_top 0
set partition_bottom [[$block getDieArea] yMax]
set partition_west [expr {round($die_width * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    set partition_bottom [expr {min($partition_bottom, [$box yMin])}]
    set partition_west [expr {min($partition_west, [$box xMin])}]
  }
}
set strap_keepout [expr {round($strap_keepout * $dbu)}]
set blockages {}
foreach name {M5 M6} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [expr {$partition_west - $strap_keepout}] [expr {$partition_bottom - $strap_keepout}] \
    [expr {round($die_width * $dbu)}] $partition_top]
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# no supply shape may enter a reserved stripe, and every strap must be there:
# pdngen drops a strap that meets a stripe without a word
set period [expr {round($reserve_period * $dbu)}]
set width [expr {round($reserve_width * $dbu)}]
set expected [expr {int(($die_width - 2 * $core_margin) / $strap_m7_pitch)}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $reserve_layer} {
        continue
      }
      set stripe [expr {[$box xMin] / $period}]
      if {[$box xMin] < $stripe * $period + $width || [$box xMax] > ($stripe + 1) * $period} {
        error "$net strap at x = [expr {[$box xMin] / double($dbu)}] um enters a reserved $reserve_layer stripe"
      }
      dict set straps [$box xMin] 1
    }
  }
  if {[dict size $straps] < $expected} {
    error "$net has [dict size $straps] $reserve_layer straps, expected $expected"
  }
}

report_stage 2_pdn
save_stage 2_pdn
