source $::env(FLOW_DIR)/load.tcl

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The port budgets are read as nothing. The timing model sets them aside
# while it times the arcs, so they must not steer the paths found here.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_checked_sdc $::env(SDC)
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
set_propagated_clock [all_clocks]

# VIEW TIMING
# The same changes as the views are written with.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
unset_path_exceptions -hold -from [all_inputs]

# Ideal input edges and one load at every output, at which the tables are
# read back.
set port_slew 0.0
set port_load 10.0   ;# fF, as the constraints give
set_input_transition $port_slew [all_inputs]
set_load $port_load [all_outputs]

set out [open $::env(OUT) w]
puts $out "arc\tpin\trelated_pin\ttiming_type\tedge\tside\tslew_ps\tload_ff\tvalue_ps\tnote"
set rows 0

proc arc_row {pin related type edge side value {note ""}} {
  global out port_slew port_load rows
  if {$value ne "-"} {
    set value [format %.3f $value]
    incr rows
  }
  set arc "$pin $type $edge"
  if {[string match *_edge $type]} {
    append arc " $side"
  }
  if {$related ne "-" && $related ne $pin} {
    append arc " from $related"
  }
  puts $out [join [list $arc $pin $related $type $edge $side $port_slew $port_load $value $note] "\t"]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [clock_port $clock]
}

# MINIMUM PERIOD
# The model's minimum period holds the setup uncertainty, so it is found
# before the uncertainty is taken off.
foreach clock [all_clocks] {
  set period [ps [sta::find_clk_min_period $clock 0]]
  foreach edge {rise fall} {
    if {$period > 0} {
      arc_row [clock_port $clock] [clock_port $clock] minimum_period $edge late $period
    } else {
      arc_row [clock_port $clock] [clock_port $clock] minimum_period $edge late - \
        "no path between two registers of the clock at this level"
    }
  }
}

# The model's setup and hold hold no clock uncertainty.
set_clock_uncertainty 0 [all_clocks]

# INSERTION DELAY
# The earliest and the latest edge at a register, inside a lane where the
# lane's own view gives its tree.
foreach clock [all_clocks] {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set section ""
  set found 0
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set section [expr {$from eq $to ? $from : ""}]
    } elseif {$section ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      arc_row [clock_port $clock] - max_clock_tree_path $section late $late
      arc_row [clock_port $clock] - min_clock_tree_path $section early $early
      incr found
      set section ""
    }
  }
  if {$found != 2} {
    error "no rising and falling latency for [get_name $clock] in:\n$report"
  }
}

# CLOCK TO OUTPUT
# The latest and the earliest arrival of each clock's edge at each output.
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_arrival -digits 3 $port
  set report [sta::redirect_string_end]
  set found 0
  foreach line [split $report "\n"] {
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] \
            -> clock clock_edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    set type [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}]
    set offset 0.0
    if {$clock_edge eq "v"} {
      set offset [ps [lindex [get_property [get_clocks $clock] waveform] 1]]
    }
    foreach {edge side value} [list rise late $rise_late rise early $rise_early fall late $fall_late fall early $fall_early] {
      if {[string is double -strict $value]} {
        arc_row $name [clock_port [get_clocks $clock]] $type $edge $side [expr {$value - $offset}]
        incr found
      }
    }
  }
  if {$found == 0} {
    arc_row $name - rising_edge - - - "no clocked path"
  }
}

# SETUP AND HOLD
# As the view writer times them (flow/input_margins.tcl).
source $::env(FLOW_DIR)/input_margins.tcl
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set margins [input_margins $data_inputs]

foreach port $data_inputs {
  set name [get_full_name $port]
  set found 0
  dict for {key value} $margins {
    lassign $key pin clock type edge
    if {$pin eq $name} {
      arc_row $name [clock_port [get_clocks $clock]] $type $edge \
        [expr {[string match setup* $type] ? "late" : "early"}] $value
      incr found
    }
  }
  if {$found == 0} {
    set held [sta::pin_case_logic_value [sta::find_pin $name]]
    arc_row $name - setup_rising - - - \
      [expr {$held in {0 1} ? "held at $held by case analysis" : "no timed path"}]
  }
}

close $out
puts "$rows arcs timed"
