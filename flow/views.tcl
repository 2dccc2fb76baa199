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

# INPUT ARCS
# The model does not follow a cell's arc from one output to another (the
# full adder's CON to SN), so it leaves out every path through one. Each
# input's setup and hold are timed here as the view check times them, and
# any arc that the model gives more than 1 ps short is raised to them.
source $::env(FLOW_DIR)/input_margins.tcl
set_input_transition 0 [all_inputs]
set_clock_uncertainty 0 [all_clocks]
set data_inputs {}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set margins_file $::env(VIEW_DIR)/${cell}_$name.margins.tsv
set margins [open $margins_file w]
puts $margins [join {arc pin related_pin timing_type edge side slew_ps load_ff value_ps note} "\t"]
dict for {key value} [input_margins $data_inputs] {
  lassign $key pin clock type edge
  set related [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set side [expr {[string match setup* $type] ? "late" : "early"}]
  puts $margins [join [list "$pin $type $edge from $related" $pin $related $type $edge $side 0.0 10.0 \
    [format %.3f $value] ""] "\t"]
}
close $margins
puts [exec python3 [file dirname $::env(FLOW_DIR)]/scripts/raise_arcs.py --cell $cell \
  --liberty $::env(VIEW_DIR)/${cell}_$name.lib --measured $margins_file]

# LEF VIEW
# Each layer in use is blocked over the whole die, pins aside. Both modes
# share it.
if {$corner eq "SS" && $::env(MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$cell.lef
}
