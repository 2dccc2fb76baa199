source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design jam_lane
read_checked_sdc $::env(SDC)
apply_derates
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# REGISTER ARRIVALS
# Late rising arrival at every standard-cell register of the clock, from the
# lane's clock pin. A register counts as gated when a clock gate stands
# between it and the pin.
proc gated {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      return 0
    }
    set cell [get_name [get_property [get_property $driver instance] liberty_cell]]
    if {[string match ICG* $cell]} {
      return 1
    }
    set pin [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
}

set out [open $::env(REPORT) w]
puts $out "corner\tclock\tgroup\tregisters\tmean_ps\tearliest_ps\tlatest_ps\tspread_ps"
if {[info exists ::env(ARRIVALS)]} {
  set each [open $::env(ARRIVALS) w]
}
foreach clock {core_clk rx_clk tx_clk} {
  set groups [dict create all {} gated {} free {}]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property $pin instance]
    if {![string match *_ASAP7_75t_* [get_name [get_property $cell liberty_cell]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[info exists each]} {
      puts $each [format "%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] $arrival [get_property $pin arrival_min_rise]]
    }
    dict lappend groups all $arrival
    dict lappend groups [expr {[gated $pin] ? "gated" : "free"}] $arrival
  }
  if {[llength [dict get $groups all]] == 0} {
    error "no registers on $clock"
  }
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $corner $clock $group [llength $arrivals] \
      $mean [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $out $line
    puts $line
  }
}
close $out
if {[info exists each]} {
  close $each
}
