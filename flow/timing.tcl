source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/$::env(STAGE).odb
read_checked_sdc $::env(SDC)
apply_derates
source $platform/setRC.tcl
estimate_parasitics -placement

check_constraints
set mode $::env(MODE)
set report $::env(OUT_DIR)/timing.$mode

# SLACK BY CLOCK
# A bound on a crossing or a port (set_max_delay) may leave a path with no
# capturing clock: it counts with its launching clock.
set worst {}
set total {}
set count {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set worst $name ""
  dict set total $name 0.0
  dict set count $name 0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} {
    set clock [get_property $path startpoint_clock]
  }
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  if {![dict exists $worst $name]} {
    dict set worst $name ""
    dict set total $name 0.0
    dict set count $name 0
  }
  set slack [get_property $path slack]
  if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
  if {$slack < 0} {
    dict set total $name [expr {[dict get $total $name] + $slack}]
    dict incr count $name
  }
}

set summary [open $report.summary.tsv w]
puts $summary "mode\tclock\twns_ps\ttns_ps\tfailing_endpoints"
foreach name [dict keys $worst] {
  set wns [dict get $worst $name]
  set line [format "%s\t%s\t%s\t%.0f\t%d" $mode $name \
    [expr {$wns eq "" ? "-" : [format %.0f $wns]}] [dict get $total $name] [dict get $count $name]]
  puts $summary $line
  puts "slack: $line"
}
close $summary

# WORST PATHS
file delete -force $report.paths.txt
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report.paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
