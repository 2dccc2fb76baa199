# PLATFORM
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set vt_flavors {R L SL}
set pin_hor_layer M4
set pin_ver_layer M5

# LANE FLOORPLAN
set lane_utilization 58.0           ;# percent of the core, scan flops counted
set lane_utilization_tolerance 4.0  ;# placement repair adds buffers and upsizes
set lane_aspect 3.0                 ;# core width over height
set lane_margin_x 0.864
set lane_margin_y 0.54
set lane_west_pins {rx_clk rx_rst_n rx_word*}
set lane_east_pins {tx_word*}
set lane_top_layer M5

# LANE GUIDES
set guide_domains {rx_clk tx_clk}
set guide_sides {west east}
set guide_utilization 58.0

# POWER
set strap_width 0.12
set strap_spacing 0.072
set lane_strap_pitch 5.4
set lane_strap_offset 1.35

# SCAN
set lane_scan_chains {0 rx_clk 1 rx_clk 2 tx_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk
  7 core_clk 8 core_clk 9 core_clk 10 core_clk 11 core_clk 12 core_clk 13 core_clk 14 core_clk
  15 core_clk}
set top_scan_chains {64 core_clk 65 core_clk 66 core_clk 67 core_clk 68 core_clk 69 core_clk
  70 core_clk 71 core_clk 72 core_clk 73 core_clk 74 core_clk 75 tx_clk}
set scan_max_length 1000
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_port_buffer BUFx4f_ASAP7_75t_R  ;# a lane's scan outputs cross the top to the band

# PLACEMENT
set place_density 0.62
set derate_late 1.05
set derate_early 0.95
set sram_derate_late 1.10
set sram_derate_early 0.90

# TOP FLOORPLAN
set top_margin_x 2.016              ;# west and east, room for the port pins
set top_lane_channel 6.0
set top_band_gap 2.0
set top_macro_halo 2.0
set top_sram_channel 10.0
set top_sram_row_gap 6.0
set top_band_margin_x 3.0
set top_lane_orients {R0 R0 MX MX}  ;# lanes 0 to 3, north to south
set top_sram_orients {MY R0}        ;# duplicate buffer west, template store east
set top_sram_ends {west east west east}
set top_top_layer M7
set sram_master fakeram_256x64

# TOP POWER
set top_m5_pitch 5.4
set top_m6_width 0.288
set top_m6_pitch 10.8
set top_m7_width 0.288
set top_m7_pitch 10.8
set top_sram_strap_pitch 2.16

# CLOCK TREE
set clock_layers M4-M5
set clock_rc_layers {M4 M5}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_cluster_size 20
set clock_max_skew 50               ;# ps, the port registers' window at core_clk
set scan_enable_fanout 64           ;# most scan flops on one net of the scan_en tree
set repair_slew_margin 10
set repair_cap_margin 10
set cts_setup_margin 20             ;# ps kept for routing
set cts_hold_margin 10              ;# ps, hold reads worse at the top than alone

# ROUTING
# The lane's ports crowd the horizontal layers at the south edge. M2 keeps
# room for pin access, and M4, the busiest, is cut least.
set route_adjustments {M2 0.4 M3 0.25 M4 0.1 M5 0.2}
set route_setup_margin 10           ;# ps
set route_hold_margin 10            ;# ps
set route_threads 8

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# each Vt fills its own neighbours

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
set fishbone_spacing *2                 ;# feed, trunk and lane ribs
set lane_clock_mean 232                 ;# ps at SS behind a lane's core_clk pin, mean over the routed lane's registers
set useful_skew_limit 60                ;# ps, keeps every register within 100 ps over all levels
set useful_skew_margin 50               ;# ps left on the paths that a skewed register starts
set useful_skew_stage 25                ;# ps, a delay stage before a few clock pins at SS

# TOP ROUTING
# The lane's adjustments serve the band too, and its global route ends with no
# overflow.
set top_route_adjustments {M2 0.4 M3 0.25 M4 0.1 M5 0.2}
