# INPUT MARGINS
# Each input is timed from an arrival at 0, and for each clock the worst
# margin over the registers it reaches is kept: data less clock plus setup,
# or clock less data plus hold. Each clock launches at every input in turn,
# so that its own paths are the worst at its registers. The inputs'
# exceptions are taken off, since a timing model counts each register's clock
# latency even where set_max_delay ignores it. Returns a dictionary from
# {port clock type edge} to the margin in ps.
proc input_margins {data_inputs} {
  unset_path_exceptions -from [all_inputs]
  set margins [dict create]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $data_inputs
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max \
                    -group_path_count 2 -endpoint_path_count 1]
        foreach end $ends {
          if {![$end is_check]} {
            continue
          }
          set rising [expr {[[$end target_clk_edge] transition] in {rise ^}}]
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set data [expr {([$end data_arrival_time] - $start) * 1e12}]
          set latency [expr {[$end target_clk_delay] * 1e12}]
          set check [expr {[$end margin] * 1e12}]
          if {[$end min_max] eq "max"} {
            set type [expr {$rising ? "setup_rising" : "setup_falling"}]
            set value [expr {$data - $latency + $check}]
          } else {
            set type [expr {$rising ? "hold_rising" : "hold_falling"}]
            set value [expr {$latency - $data + $check}]
          }
          set key [list [get_full_name $port] [get_name $clock] $type $edge]
          if {![dict exists $margins $key] || [dict get $margins $key] < $value} {
            dict set margins $key $value
          }
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
  }
  return $margins
}
