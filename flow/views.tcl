source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/final.odb
read_spef $::env(OUT_DIR)/final.spef
set ::clock_tree_built 1
read_checked_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# As for the placed views: the top adds derates and source latency itself,
# and keeps the hold check of every input, which it cuts at its own ports.
# At the top, the lanes inside are timed by their own view of this corner
# and mode, and the SRAMs by their single typical one.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
unset_path_exceptions -hold -from [all_inputs]
report_clock_latency -digits 1
set cell [expr {$::env(LEVEL) eq "top" ? "zaratite_jam" : "jam_lane"}]
set name [string tolower $corner]
if {$::env(MODE) ne "func"} {
  set name $::env(MODE)_$name
}
file mkdir $::env(VIEW_DIR)
set start [clock milliseconds]
write_timing_model -library_name ${cell}_$name -cell_name $cell $::env(VIEW_DIR)/${cell}_$name.lib
puts [format "timing model written in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# LEF VIEW
# Each layer in use is blocked over the whole die, pins aside. Both modes
# share it.
if {$corner eq "SS" && $::env(MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
