# load.tcl sets four threads for the layout stages. This session keeps to THREADS, so that it can run beside
# other work.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREADS))}]
}

source [file dirname [info script]]/flat_design.tcl

set table [open $::env(REPORT).tsv w]
puts $table "corner\tterm\tname\tlow_ps\thigh_ps"

proc record {term name values} {
  global corner table
  if {[llength $values] == 0} {
    error "no $term figure for $name"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $corner $term $name $low $high]
  puts [format "  %-8s %-18s %7.1f to %7.1f ps" $name $term $low $high]
}

# COUNT FLIGHTS AND SYNCHRONIZER CLOCKS
# For each bit, the flight from the launching clock's pin to the first synchronizer flop, the core_clk
# arrival at that flop, and their difference, by which the tracker dates the bit's steps late. The bounds
# ignore clock latency, so the launching register's own clock arrival is added to each path.
proc count_bits {from to} {
  set bits {}
  foreach source [get_cells $from] {
    set worst ""
    foreach path [find_timing_paths -from $source -to [get_cells $to] -path_delay max -group_path_count 100] {
      if {$worst eq "" || [get_property $path arrival] > [get_property $worst arrival]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "[get_full_name $source] reaches no cell of $to"
    }
    set launch [get_pins -of_objects $source -filter "is_register_clock"]
    set capture [get_pins -of_objects [get_cells -of_objects [get_property $worst endpoint]] \
      -filter "is_register_clock"]
    set flight [expr {[get_property $worst arrival] + [get_property $launch arrival_max_rise]}]
    set sample [get_property $capture arrival_max_rise]
    lappend bits [list $flight $sample [expr {$flight - $sample}]]
  }
  return $bits
}

proc record_bus {prefix name bits} {
  record ${prefix}_flight $name [lmap bit $bits {lindex $bit 0}]
  record ${prefix}_sync_clock $name [lmap bit $bits {lindex $bit 1}]
  record ${prefix}_offset $name [lmap bit $bits {lindex $bit 2}]
}

foreach lane $lanes {
  set index [string index $lane end]
  record_bus rx_count $lane [count_bits $lane/u_rx_gearbox.word_count_gray\[*\]* \
    u_deskew_controller.g_rx\[$index\].u_tracker.u_sync.stage\[*\]*]
}
record_bus replica top [count_bits u_tx_word_counter.count_gray\[*\]* \
  u_deskew_controller.u_tx_tracker.u_sync.stage\[*\]*]

# RECEIVE WORD SAMPLING
# rx_clkN arrival at every register that takes a bit of rx_wordN.
foreach lane $lanes {
  set index [string index $lane end]
  set arrivals {}
  foreach path [find_timing_paths -from [get_ports rx_word$index\[*\]] -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set capture [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] \
      -filter "is_register_clock"]
    lappend arrivals [get_property $capture arrival_max_rise]
  }
  record rx_sampling $lane $arrivals
}

# TRANSMIT WORD LAUNCH
# From the tx_clk pin edge to each tx_wordN pin, early on hold paths and late on setup paths.
foreach lane $lanes {
  set index [string index $lane end]
  set ports [get_ports tx_word$index\[*\]]
  set early [lmap path [find_timing_paths -to $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path arrival
  }]
  set late [lmap path [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    get_property $path arrival
  }]
  if {[llength $early] != [llength $ports] || [llength $late] != [llength $ports]} {
    error "tx_word$index: [llength $early] early and [llength $late] late paths for [llength $ports] pins"
  }
  record tx_launch $lane [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

close $table
