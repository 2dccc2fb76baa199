source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/final.odb
read_spef $::env(OUT_DIR)/final.spef
set ::clock_tree_built 1
read_checked_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# As for the placed views: the top adds derates and source latency itself,
# and keeps the hold check of every input, which it cuts at its own ports.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
unset_path_exceptions -hold -from [all_inputs]
report_clock_latency -digits 1
set name [string tolower $corner]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name jam_lane_$name -cell_name jam_lane $::env(VIEW_DIR)/jam_lane_$name.lib

# LEF VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/jam_lane.lef
}
