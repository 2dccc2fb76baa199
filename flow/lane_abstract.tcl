source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/4_stitched.odb
read_checked_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
# The top derates the lane's arcs and adds the source latency itself, so
# neither goes into the view. An input whose hold is cut here would get no
# hold arc at all, and the top would find its pin unconstrained: the view
# keeps the check, and the top cuts it at its own port.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
unset_path_exceptions -hold -from [all_inputs]
set name [string tolower $corner]
write_timing_model -library_name jam_lane_$name -cell_name jam_lane $::env(OUT_DIR)/jam_lane_$name.lib

# LEF VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/jam_lane.lef
}
