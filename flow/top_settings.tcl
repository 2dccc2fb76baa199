# TOP FLOORPLAN
set top_margin_x 3.024              ;# west and east, the port pins and a column of port buffers
set top_port_gap 0.5                ;# between the port buffers and a lane
set port_buffer BUFx4_ASAP7_75t_R   ;# for inputs that buffer_ports passes over
set top_lane_channel 6.0
set top_band_gap 2.0
set top_macro_halo 2.0
set top_sram_channel 10.0
set top_sram_row_gap 6.0
set top_band_rows 7.0               ;# rows for the band's logic between each row of SRAMs and its lanes
set top_band_margin_x 3.0
set top_lane_orients {R0 R0 MX MX}  ;# lanes 0 to 3, north to south
set top_sram_orients {MY R0}        ;# duplicate buffer west, template store east
set top_sram_ends {west east west east}
set top_top_layer M7

# TOP SPARES
set top_spare_row_pitch 40.0        ;# um between the band's rows of clusters
# The farthest a point of the band lies from the lattice of clusters is 29 um, at its north and south edges:
# half a pitch along an outer row (spare_pitch, 9 um) and half a row pitch (20 um) out. The bounds add 1 um for
# cell size, as a cell is taken into the band by its corner and its centre may stand half the widest cell of
# the band (0.84 um) beyond it.
set top_spare_reach 30.0            ;# um from every other cell of the band to the nearest cluster
set top_spare_register_reach 30.0   ;# um from the band's registers

# TOP POWER
set top_m5_pitch 5.4
set top_m6_width 0.288
set top_m6_pitch 10.8
set top_m7_width 0.288
set top_m7_pitch 10.8
set top_sram_strap_pitch 2.16

# TOP CLOCK TREES
# core_clk is a fishbone: a trunk along the middle of the band, driven at its
# middle, with ribs to the lanes and to columns of the band's registers.
set top_clock_layers M4-M7
set top_clock_rc_layers {M6 M7}         ;# the trunk, feed and ribs are long and run high
set fishbone_columns 8                  ;# register columns, each with a north and a south rib
set fishbone_root_buffer BUFx16f_ASAP7_75t_R
set fishbone_trunk_buffer BUFx16f_ASAP7_75t_R
set fishbone_rib_buffer BUFx4_ASAP7_75t_R     ;# drives the root of its rib's tree
set fishbone_gate_buffer BUFx12f_ASAP7_75t_R
set fishbone_lane_buffer BUFx12f_ASAP7_75t_R
set fishbone_delay_buffer BUFx2_ASAP7_75t_R
set fishbone_side_buffer BUFx6f_ASAP7_75t_R    ;# ahead of all four lane ribs, or the trunk and gate ribs
set fishbone_sram_level 2               ;# tree levels above the registers where an SRAM joins
set fishbone_sram_gate ICGx4_ASAP7_75t_R ;# each SRAM's clock gate, its leaf driver
set fishbone_sram_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
# ps at SS from the lane's core_clk pin, as the top's own timing with the lane's views sees it, to each SRAM's
# clock pin, late: where the tree puts each SRAM before the ECO stage's trim (flow/eco/zaratite_jam.tcl),
# about 85 ps ahead of the latest core_clk register over both levels
set fishbone_sram_offsets {
  u_dup_buffer0 215.4 u_dup_buffer1 222.9 u_dup_buffer2 222.5 u_dup_buffer3 209.9
  u_template_store0 214.8 u_template_store1 228.3 u_template_store2 223.3 u_template_store3 208.2
}
set fishbone_spacing *2                 ;# feed, trunk and lane ribs
# The top's registers are balanced to a lane's pin plus lane_clock_mean, derated: the routed lane's mean
# register arrival at SS behind its pin (make lane-clock, 281.7 ps on release 1.3's lane, 13.3 ps more by the
# lane ECO stage's timing on release 1.5's) less the 44.6 ps by which the top's registers have led it since
# release 1.1 (276.6 and 232 ps on release 1.2's lane)
set lane_clock_mean 250.4               ;# ps
set useful_skew_limit 60                ;# ps, keeps every register within 100 ps over all levels
set useful_skew_margin 50               ;# ps left on the paths that a skewed register starts
set useful_skew_stage 25                ;# ps, a delay stage before a few clock pins at SS

# TOP ROUTING
# The lane's adjustments serve the band too, and its global route ends with no
# overflow.
set top_route_adjustments {M2 0.4 M3 0.25 M4 0.1 M5 0.2}
