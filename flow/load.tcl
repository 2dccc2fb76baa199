source $::env(FLOW_DIR)/settings.tcl
# The top's settings stand apart, so that a change to them leaves the lane's stages alone.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top_settings.tcl
}
set_thread_count 4

set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Flops and clock gates stay RVT, so only that flavour's sequential cells
# are read. The fast SIMPLE group ships in two releases: take the older
# one, as the slow and typical corners have only that.
foreach vt $vt_flavors {
  set groups {AO INVBUF OA SIMPLE}
  if {$vt eq [lindex $vt_flavors 0]} {
    lappend groups SEQ
  }
  foreach group $groups {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
if {[info exists ::env(MACRO_LIBS_$corner)]} {
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

proc scan_master {name} {
  global scan_flop_map
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base flavor]
      && [dict exists $scan_flop_map $base]} {
    return "[dict get $scan_flop_map $base]_$flavor"
  }
  return ""
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc read_checked_sdc {file {mode ""}} {
  sta::redirect_string_begin
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set failed [catch {read_sdc {*}$options $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $file: $message"
  }
  if {[regexp {\[WARNING STA-[0-9]+\]} $log]} {
    error "$file has constraints that match nothing or do nothing"
  }
}

# The SRAMs have only a typical view, so they get a wider derate.
proc apply_derates {} {
  global derate_late derate_early sram_derate_late sram_derate_early sram_master
  set_timing_derate -late $derate_late -cell_delay
  set_timing_derate -late $derate_late -net_delay
  set_timing_derate -early $derate_early -cell_delay
  set_timing_derate -early $derate_early -net_delay
  set srams [get_lib_cells -quiet */$sram_master]
  if {[llength $srams] > 0} {
    set_timing_derate -late $sram_derate_late -cell_delay $srams
    set_timing_derate -early $sram_derate_early -cell_delay $srams
  }
}

# Late arrival of a rising clock edge at a pin in one scene.
proc scene_arrival {pin scene {clock core_clk}} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set arrival ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $scene && [lindex $tag 3] eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $iterator finish
  if {$arrival eq ""} {
    error "no $clock arrival at $pin in scene $scene"
  }
  return $arrival
}

# check_setup also lists a pin whose only paths come from an asynchronous
# input that the constraints bound with set_max_delay and cut for hold (a
# lane's rx_rst_n at the top). Such a pin is listed here but passes; a pin
# with no setup bound fails, as do all other gaps.
proc spare_tie {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIELO* [get_name [get_property [get_property $driver instance] liberty_cell]]]} {
      return 1
    }
  }
  return 0
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set gaps 0
  set section ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
      if {![string match "*unconstrained endpoint*" $section] && ![string match "*unclocked register*" $section]} {
        incr gaps
      }
    } elseif {[string match "*unclocked register*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
      # A spare flop's clock pin is tied low until an ECO takes the flop.
      if {[string match spare_* $name] && [spare_tie [get_pins $name]]} {
        puts "spare flop, clock pin tied low: $name"
      } else {
        puts "no clock at $name"
        incr gaps
      }
    } elseif {[string match "*unconstrained endpoint*" $section]
              && [regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        puts "no setup bound at $name"
        incr gaps
      } else {
        puts "setup bounded, hold not checked at $name"
      }
    } elseif {[string match "Warning*" $line]} {
      incr gaps
    }
  }
  if {$gaps > 0} {
    error "check_setup found gaps in the constraints"
  }
}

# Before legalization the cells sit off their rows, so the grid is checked
# on its own and each cell's supply pins by their nets.
proc check_supplies {{stage floorplan}} {
  set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      error "supply $net is not connected: $message"
    }
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# Fixed cells (macros, lanes, taps) must lie inside the die and apart, and
# rows must keep clear of the macros. Cells that placement moves are judged
# later.
proc check_fixed_cells {{halo 0}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "fixed cell [$inst getName] lies outside the die"
      incr faults
    }
    if {[$master isBlock]} {
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name1 ax1 ay1 ax2 ay2
      lassign $second name2 bx1 by1 bx2 by2
      if {[string compare $name1 $name2] >= 0} {
        continue
      }
      if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
        puts "macros $name1 and $name2 overlap"
        incr faults
      }
    }
  }
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach first $boxes {
      lassign $first name x1 y1 x2 y2
      set x1 [expr {$x1 - $margin}]
      set y1 [expr {$y1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set y2 [expr {$y2 + $margin}]
      if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
        puts "row [$row getName] runs into macro $name or its halo"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults faults in the fixed placement"
  }
  puts "fixed placement: [llength $boxes] macros, legal"
}

proc save_stage {name} {
  write_db $::env(OUT_DIR)/$name.odb
}
