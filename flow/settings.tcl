# PLATFORM
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set vt_flavors {R L SL}
set pin_hor_layer M4
set pin_ver_layer M5

# LANE FLOORPLAN
# Release 1.1's outline: 415 M5 pitches by 222 rows.
set lane_core_width 179.280
set lane_core_height 59.940
set lane_margin_x 0.864
set lane_margin_y 0.54
set lane_utilization 58.0           ;# percent of the core at most, the netlist's cells with scan flops and the spares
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
set sram_master fakeram_256x64     ;# the top's SRAM macro, which gets the wider derate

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

# SPARES
# One cluster, in the order its cells stand in the row: kind, cell, count.
# The high tie holds the inputs of the kinds in spare_high_kinds, the low
# tie all others, the flop's clock among them.
set spare_cells {
  inv INVx1_ASAP7_75t_L 2
  buf BUFx4_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  dff DFFHQNx1_ASAP7_75t_R 1
}
set spare_high_kinds {nand2 aoi21 aoi22}
set spare_pitch 18.0                ;# um along the rows
set spare_row_pitch 22.0            ;# um between rows of clusters, every other row offset by half a pitch
set spare_row_edge 8.0              ;# um from the core's south and north edges to the outer rows
set spare_reach 15.0                ;# um from every cell to the nearest cluster
set spare_register_reach 10.0       ;# um from the registers of spare_registers
set spare_reach_margin 1.0          ;# um held back at placement for later moves
set spare_registers {u_frame_decision.g_matcher* u_frame_decision.u_sequencer.* u_frame_decision.u_registers.event_count*}
set spare_register_masters {DFF* SDF*}

# ROUTING
# The lane's ports crowd the horizontal layers at the south edge. M2 keeps
# room for pin access, and M4, the busiest, is cut least.
set route_adjustments {M2 0.4 M3 0.25 M4 0.1 M5 0.2}
set route_setup_margin 10           ;# ps
set route_hold_margin 10            ;# ps
set route_threads 8

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}  ;# each Vt fills its own neighbours

# METAL-ONLY CHANGE
set metal_change_top_layer M4     ;# new wiring stays below the straps and clock trunks on M5
