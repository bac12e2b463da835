source flow/common.tcl
load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M6 straps are the partition's supply pins, which the top joins from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars take M5 straps of their own
define_pdn_grid -name sram -macro -cells [list $retry_master $voq_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 2_pdn
save_stage 2_pdn
