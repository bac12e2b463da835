# floorplan
# 60% with the SRAMs once the tree and repair have added 10% to the cells of
# the scan netlist at 13 retry entries
set die_width 85.0
set die_height 240.0
set core_margin 1.08
set site asap7sc7p5t
set routing_layers M2-M6
set clock_layers M4-M6

# macros
set retry_master fakeram7_128x64
set voq_master fakeregfile_64x64
set north_strip 12.96
set macro_halo 1.0
set channel_density 60
set macro_grid_y 2.16

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set scan_chains 8

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set sram_strap_pitch 4.0
set sram_strap_offset 1.0

# placement
set place_density uniform
set scan_column_width 10.0
set setup_margin 0
