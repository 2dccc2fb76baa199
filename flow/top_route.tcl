source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/5_cts.odb
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_fishbone.tcl

# The constraints are read a second time once the scenes exist, as in the
# lane's stages.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_top_layer -clock $top_clock_layers
set_wire_rc -clock -layers $top_clock_rc_layers

# GLOBAL ROUTE
# Lanes 0 and 3 reach the band over lanes 1 and 2, whose abstracts leave
# only M6 and M7 free.
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $::env(OUT_DIR)/grt.slack.tsv
report_clock_arrivals $::env(OUT_DIR)/grt.clocks.tsv

# CLOCK BALANCE ON GLOBAL ROUTES
set fishbone_routed 1
set stage [balance_ribs 3]
set target [balance_gates $stage]
raise_ribs $stage $target 3
balance_lanes
balance_srams $stage
freeze_clock_tree

# REPAIR ON GLOBAL ROUTES
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_scene_slack $::env(OUT_DIR)/grt.repaired.slack.tsv
report_sram_paths $::env(OUT_DIR)/grt.sram.txt
report_clock_arrivals $::env(OUT_DIR)/grt.repaired.clocks.tsv

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is expected to find nothing, and anything it finds stops the stage.
set antennas [check_antennas]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations on global routes"
}
save_stage 6_grt

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $::env(OUT_DIR)/route.drc.rpt -verbose 1
set_thread_count 4
puts "antenna violations on detailed routes: [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]"
save_stage 7_route
