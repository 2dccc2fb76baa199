source $::env(FLOW_DIR)/load.tcl

# HELD ROUTING
# Every net but the changed ones is special here, so the router routes the changed nets around wires
# that it can't move.
read_def $::env(OUT_DIR)/scratch.def
set_routing_layers -signal M2-$metal_change_top_layer -clock $clock_layers
global_route -congestion_report_file $::env(OUT_DIR)/congestion.held.rpt
detailed_route -output_drc $::env(OUT_DIR)/route.held.drc.rpt -verbose 1
puts "antenna violations: [check_antennas -report_file $::env(OUT_DIR)/antenna.held.rpt]"
write_def $::env(OUT_DIR)/scratch.routed.def
