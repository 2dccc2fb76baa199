source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/4_stitched.odb
source $::env(FLOW_DIR)/corners.tcl
source $platform/setRC.tcl
set top_layer [set $::env(LEVEL)_top_layer]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_wire_rc -clock -layers $clock_rc_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the top sees
# one known cell at each pin. Clock inputs and constant ports are left out.
buffer_ports

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, and repair passes the net
# of such a port by unless -case_ports is given.
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# SCAN ENABLE TREE
set block [ord::get_db_block]
set enable_loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr enable_loads [[[$inst findITerm SE] getNet] getName]
  }
}
set largest [tcl::mathfunc::max {*}[dict values $enable_loads]]
puts "scan_en: [dict size $enable_loads] nets reach the scan flops, at most $largest flops a net"
if {$largest > $scan_enable_fanout} {
  error "scan_en reaches $largest flops on one net"
}

# CLOCK TREES
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $::env(OUT_DIR)/cts.rpt

# PORT BUDGETS
# Port delays count from the mean clock arrival at the lane's registers,
# which the constraints find once the tree is there.
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_scene_slack $::env(OUT_DIR)/cts.slack.tsv
foreach scene {ss_func ff_func} {
  report_clock_latency -scenes $scene -digits 1
}
report_design_area
save_stage 5_cts
