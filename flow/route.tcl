source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/5_cts.odb
source $::env(FLOW_DIR)/corners.tcl

# The port budgets need timed scenes to find the mean clock arrival, so the
# constraints are read a second time once the scenes exist.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set top_layer [set $::env(LEVEL)_top_layer]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_wire_rc -clock -layers $clock_rc_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack $::env(OUT_DIR)/grt.slack.tsv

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

# ANTENNAS
# ASAP7's technology LEF states no antenna rule and its library has no
# diode, so repair and check find nothing here. Both run for a kit that has
# them.
repair_antennas
save_stage 6_grt

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $::env(OUT_DIR)/route.drc.rpt -verbose 1
set_thread_count 4
puts "antenna violations on detailed routes: [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]"
save_stage 7_route
