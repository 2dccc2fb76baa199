source [file dirname [info script]]/flat_design.tcl

set mode $::env(MODE)

# SLACK
# Worst and total negative slack of each check, over every path group.
set failed 0
set summary [open $::env(REPORT).tsv w]
puts $summary "mode\tcorner\tcheck\twns_ps\ttns_ps\tfailing_endpoints"
foreach {check side} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  set in_lanes 0
  set lane_worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
      if {[string match u_lane*/* [get_full_name [get_property $path endpoint]]]} {
        incr in_lanes
        if {$lane_worst eq "" || $slack < [get_property $lane_worst slack]} {
          set lane_worst $path
        }
      }
    }
  }
  puts $summary [format "%s\t%s\t%s\t%.0f\t%.0f\t%d" $mode $corner $check $worst $total $count]
  set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
  puts [format "%s flat timing %s %s %s: WNS %.0f ps, TNS %.0f ps, %d failing endpoints, %d of them in the lanes" \
    $verdict $mode $corner $check $worst $total $count $in_lanes]
  if {$lane_worst ne ""} {
    puts [format "worst %s in the lanes: %.0f ps from %s to %s" $check [get_property $lane_worst slack] \
      [get_full_name [get_property $lane_worst startpoint]] [get_full_name [get_property $lane_worst endpoint]]]
  }
  if {$count > 0} {
    set failed 1
  }
}
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $::env(REPORT).setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $::env(REPORT).hold.txt
foreach {check side} {setup max hold min} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
    lassign $row slack from to
    puts [format "worst %s: %.0f ps from %s to %s" $check $slack $from $to]
  }
}

exit $failed
