source $::env(FLOW_DIR)/load.tcl

read_def $::env(OUT_DIR)/final.def
write_db $::env(OUT_DIR)/final.odb
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# TIMING AFTER THE CHANGE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
read_spef $::env(OUT_DIR)/final.spef
report_scene_slack $::env(OUT_DIR)/final.slack.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/final.limits.txt

set gates {}
set file [open $::env(PATCH)]
gets $file
while {[gets $file line] >= 0} {
  lappend gates [lindex [split $line "\t"] 0]
}
close $file
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -through [get_nets $gates] -fields {slew cap fanout} -digits 1 \
    > $::env(OUT_DIR)/final.setup.$scene.txt
  report_checks -scenes $scene -path_delay min -through [get_nets $gates] -fields {slew cap fanout} -digits 1 \
    > $::env(OUT_DIR)/final.hold.$scene.txt
}
foreach scene $scenes {
  report_clock_latency -scenes $scene -digits 1
}
