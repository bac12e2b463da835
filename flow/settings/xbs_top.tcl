# outline: base, or narrow once the east neighbour takes its strip
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set die_widths {base 784.0 narrow 744.0}
set die_width [dict get $die_widths $outline]
set narrow_width [dict get $die_widths narrow]
set core_margin 1.08
set site asap7sc7p5t
set routing_layers M2-M7
set clock_layers M4-M7

# partitions
# x0 and the pitch are multiples of 0.144 um and y one of 0.192 um, so that the
# partitions' M3 to M6 tracks fall on the top's own
set partition_master xbs_port_group
set partition_count 8
set partition_x0 12.096
set partition_pitch 91.008
set partition_y 4.224

# port buffers: rows below the partition row hold only the buffers of the
# ports wired to partition pins, in a strip along the south edge up to the
# partitions' keep-out and west of the row within this many rows of each
# west pin; the crossbar beats' buffers take the band's top rows
set west_row_reach 2
set north_buffer_rows 6

# north band; the outline's height is the partition's plus these
set band_height 47.0
set band_gap 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# M7 tracks kept free for the chip's through-routes, 16 in every 48
set reserve_layer M7
set reserve_period 3.072
set reserve_width 0.992

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set east_layers {M4 M6}
set pin_step 0.192
set east_step 0.096
set north_center 373.0

# power grid; pdngen counts offsets from the core's corner, and these put the
# M7 straps, and the band's M5 straps under them, midway between two stripes
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 6.024
set strap_m5_offset 0.908
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 10.8
set strap_m6_offset 2.0
set strap_m7_width 0.544
set strap_m7_spacing 5.6
set strap_m7_pitch 12.288
set strap_m7_offset 0.696
set strap_mesh_width 1.6
set strap_mesh_spacing 10.9
set strap_mesh_pitch 25.0
set strap_mesh_offset 5.0
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114
# the M5 and M6 straps below the band stop this far from the partition row
set strap_keepout 0.3

# scan, with chains 0 and 1 led through the reset synchronizers by the RTL
set scan_chains 8
set scan_synchronizers {0 u_core_sync 1 u_axi_sync 2 u_divider_sync}
set scan_column_width 2.5

# buffers a chain link may pass; the return from u_pg7 to the synchronizers
# spans the band and took 29 repeaters in the narrow outline
set scan_link_depth 64

# placement
set egress_registers u_egress_out.*
set egress_width 40.0
set place_density 0.30
set setup_margin 0

# clock tree, in ps; the wire layer serves the shared scene set-up, since
# the stages estimate from the extraction rules
set clock_wire_layer M5
set clock_max_skew 30

# the band's register mean against each partition's, whose registers lie
# the mean_below_latest of its view's .clock file below the view's insertion
# delay. Each partition pin gets a driver of its own, with a master and a
# distance from the pin that even the partitions out at both corners, and
# the tree's branches into the band get buffers until each is within the
# tolerance of the middle of the partitions' range.
set balance_masters {}
foreach vt {L SL} {
  foreach size {2 3 4 4f 5 6f 8 10 12f} {
    lappend balance_masters BUFx${size}_ASAP7_75t_$vt
  }
}
set balance_tolerance 2.0
# distances of a partition pin's driver from its pin, in um, for the wire
# that evens out the trunk's wire to the partitions (record "Clock balance
# across the hierarchy", section "Like with like")
set balance_distances {0 15 30 45 60 80}
set balance_pin_master BUFx4_ASAP7_75t_SL
set partition_window 10

# the flat check on sign-off's netlists and parasitics put the band's
# register mean later against the partitions' than the flow's reports did,
# by 12.0 ps at SS and 8.7 ps at FF in both outlines (runs top-signoff-base-4
# and top-signoff-narrow-4, layouts of commit bbd1f0a). The balance aims the
# band this much ahead of the partitions in the flow's own figures, and the
# flow's balance reports add it back, so that they give the offset that
# sign-off is expected to see.
set balance_signoff_bias {SS 12.0 FF 8.7}

# below their pins the partitions' registers come 0.62 times as late at FF
# as at SS, and so do the band's behind SLVT clock cells, but behind LVT
# ones only 0.57 times, which left the narrow outline's band 15 ps early at
# FF once balanced at SS. The top's clock buffers and inverters are made
# SLVT after the tree.
set balance_tree_vt SL

# repair after the tree, at global route and after detailed routing, in
# ps. Hold repair pads only the ends under the margin, since by default it
# also pads ends that meet it, which took 5,000 buffers at global route.
# Sign-off's extraction read up to 13 ps less hold than the router's on the
# partitions' outputs into the band, hence the routed margin.
set port_buffer_cell BUFx3_ASAP7_75t_L
set setup_margin_tree 10
set setup_margin_route 5
set hold_margin_placed 10
set hold_margin_routed 15
# reconvergence credit that the routed hold repair leaves the band's outputs
# (limit_port_credit): the flat check's reference register, a partition's,
# shares only the trunk with them, for 15.1 ps of credit at FF in the base
# outline, where the flow's reference gave scan_out[4] 41.6 ps
set port_crpr_credit 10
set hold_buffer_percent 30

# routing and fill
set route_adjustments {M2 0.30 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.05}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
