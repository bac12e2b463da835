# floorplan
# 85 x 247.68 um, the die area of the locked limits; the height is a
# multiple of the 0.192 um track step. Cells, taps and macros fill 60% of
# the core at most (base revision), once hold repair pads mostly with delay
# cells
set die_width 85.0
set die_height 247.68
set core_margin 1.08
set site asap7sc7p5t
set routing_layers M2-M6
set clock_layers M4-M6

# macros
set retry_master fakeram7_128x64
set voq_master fakeregfile_64x64
set north_strip 12.96
set macro_halo 1.0
set retry_row_gap 1.0
set channel_density 80
set macro_grid_y 2.16

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set scan_chains 8

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid; at an M5 pitch of 5.4 um the shared retry channels kept one
# strap pair, and their rails dropped 0.81% against the partition's 0.6%.
# At 3.6 um the east channel still kept one pair (0.62%, at the foot of its
# lower SRAMs): this offset puts two pairs in each channel, whose rows run
# 5.98 um between the SRAMs' halos
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 3.6
set strap_m5_offset 3.528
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

# clock tree, in ps; the platform's clock wire estimate is far above M5's
set clock_wire_layer M5
set clock_max_skew 30

# SRAMs are clocked ahead of the registers, which their 50 ps hold and the
# setup slack of their inputs allow; their gates tap the tree within reach
set sram_clock_advance 50
set sram_gate_cell ICGx8DC_ASAP7_75t_L
set sram_branch_cell BUFx4f_ASAP7_75t_L
set sram_branch_delay 60
set sram_tap_reach 60

# repair after the tree and at global route, in ps; port buffers are LVT,
# where the tool alone picks SLVT
set port_buffer_cell BUFx3_ASAP7_75t_L
set setup_margin_tree 10
set setup_margin_route 5
set hold_margin 5
set hold_buffer_percent 30
# delay cells that hold repair may take besides buffers
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing; the pin escapes of the retry SRAMs and the nets of the lower
# pairs take nearly every vertical track in the upper retry channels, so the
# vertical layers keep no reserve, while M2 keeps room for pin access
set route_adjustments {M2 0.30 M3 0.0 M4 0.10 M5 0.0 M6 0.05}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
